// Asynchronous FIFO carrying sample triples from the fb domain to the core domain.
module atc_sample_fifo (
    input         wr_clk,
    input         wr_rst,
    input         wr_valid,
    input  [96:0] wr_data,
    output        wr_ready,

    input         rd_clk,
    input         rd_rst,
    output        rd_valid,
    output [96:0] rd_data,
    input         rd_ready,

    input         scan_en
);

    localparam WIDTH = 97;
    localparam DEPTH = 8;

    // Each side holds its pointer for six cycles of its reset before clearing it. The other side
    // is in reset by then, so it never sees the pointer jump, which is not a Gray step.
    localparam HOLD = 6;

    // POINTERS
    reg  [3:0]      wr_ptr;
    reg  [3:0]      wr_gray;
    reg  [HOLD-1:0] wr_hold;
    reg  [3:0]      rd_ptr;
    reg  [3:0]      rd_gray;
    reg  [HOLD-1:0] rd_hold;

    // WRITE SIDE
    wire [3:0]      rd_gray_sync;
    wire [3:0]      wr_ptr_next = wr_ptr + 4'd1;

    atc_sync #(.WIDTH(4), .RESET_VALUE(0)) u_rd_gray_sync (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    wire full = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
    wire wr_take = wr_valid & wr_ready;

    assign wr_ready = ~wr_rst & ~full;

    always @(posedge wr_clk) begin
        if (wr_rst)
            wr_hold <= {wr_hold[HOLD-2:0], 1'b1};
        else
            wr_hold <= {HOLD{1'b0}};

        if (wr_rst) begin
            if (wr_hold[HOLD-1]) begin
                wr_ptr <= 4'd0;
                wr_gray <= 4'd0;
            end
        end else if (wr_take) begin
            wr_ptr <= wr_ptr_next;
            wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end
    end

    // STORAGE
    // One clock gate per entry. The core side reads an entry only after the synchronized write
    // pointer has passed it.
    wire [DEPTH*WIDTH-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : storage_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] word;

            atc_clock_gate u_gate (
                .clk         (wr_clk),
                .enable      (wr_take && wr_ptr[2:0] == entry),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk)
                word <= wr_data;

            assign storage[entry*WIDTH +: WIDTH] = word;
        end
    endgenerate

    // READ SIDE
    wire [3:0]      wr_gray_sync;
    wire [3:0]      rd_ptr_next = rd_ptr + 4'd1;

    atc_sync #(.WIDTH(4), .RESET_VALUE(0)) u_wr_gray_sync (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    wire empty = (rd_gray == wr_gray_sync);
    wire rd_take = rd_valid & rd_ready;

    assign rd_valid = ~rd_rst & ~empty;
    assign rd_data = storage[rd_ptr[2:0]*WIDTH +: WIDTH];

    always @(posedge rd_clk) begin
        if (rd_rst)
            rd_hold <= {rd_hold[HOLD-2:0], 1'b1};
        else
            rd_hold <= {HOLD{1'b0}};

        if (rd_rst) begin
            if (rd_hold[HOLD-1]) begin
                rd_ptr <= 4'd0;
                rd_gray <= 4'd0;
            end
        end else if (rd_take) begin
            rd_ptr <= rd_ptr_next;
            rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
        end
    end

endmodule
