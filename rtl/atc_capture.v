// Capture unit on the feedback clock: records one branch's samples and streams them to the FIFO.
module atc_capture (
    input         clk,
    input         rst,
    input         scan_en,

    input  [95:0] smp_data,
    input         smp_valid,
    input         smp_marker,

    input         req,
    input  [27:0] req_data,   // {op, branch, timeout}
    output        ack,

    output        st_req,
    output [2:0]  st_data,
    input         st_ack,

    output        wr_valid,
    output [96:0] wr_data,
    input         wr_ready
);

    localparam OP_ARM = 2'd1;
    localparam OP_REPLAY = 2'd2;
    localparam OP_CANCEL = 2'd3;

    localparam STATUS_CAPTURED = 3'd1;
    localparam STATUS_TIMEOUT = 3'd2;
    localparam STATUS_CANCELLED = 3'd3;
    localparam STATUS_REPLAY_DONE = 3'd4;

    localparam IDLE = 3'd0;
    localparam ARMED = 3'd1;
    localparam RECORD = 3'd2;
    localparam STREAM = 3'd3;
    localparam WAIT_REPLAY = 3'd4;

    localparam PASS1_LAST = 10'd1023;
    localparam PASS2_LAST = 10'd514;

    // INPUT REGISTERS
    reg [95:0] sample;
    reg        sample_valid;
    reg        sample_marker;

    always @(posedge clk) begin
        sample <= smp_data;
        if (rst) begin
            sample_valid <= 1'b0;
            sample_marker <= 1'b0;
        end else begin
            sample_valid <= smp_valid;
            sample_marker <= smp_marker;
        end
    end

    // HANDSHAKE SYNCHRONIZERS
    wire req_sync;
    wire st_ack_sync;

    atc_sync #(.WIDTH(1), .RESET_VALUE(0)) u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (req),
        .q   (req_sync)
    );

    atc_sync #(.WIDTH(1), .RESET_VALUE(0)) u_st_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (st_ack),
        .q   (st_ack_sync)
    );

    // STATE
    reg  [2:0]  state;
    reg         ack_q;
    reg         pass2;
    reg  [23:0] timer;
    reg  [9:0]  sample_count;
    reg         record_done;
    reg  [8:0]  next_word;
    reg         fetch_live;
    reg         buffer_valid;
    reg  [1:0]  buffer_lane;
    reg  [9:0]  out_sample;
    reg         status_full;
    reg         st_req_q;
    reg  [2:0]  status_code;

    // REQUEST DECODE
    // req_data is held by the core while req is high, so it is read only behind req_sync.
    wire [1:0]  request_op = req_data[27:26];
    wire [23:0] request_timeout = req_data[23:0];
    wire        request = req_sync & ~ack_q;
    wire        status_free = ~status_full;

    // A marker wins over a timeout or CANCEL in the same cycle, and a timeout over CANCEL.
    wire start = (state == ARMED) & sample_valid & sample_marker;
    wire expire = (state == ARMED) & ~start & (timer == 24'd1) & status_free;
    wire cancel = (state == ARMED) & ~start & ~expire & request & (request_op == OP_CANCEL) & status_free;
    wire arm = (state == IDLE) & request & (request_op == OP_ARM);
    wire replay = (state == WAIT_REPLAY) & request & (request_op == OP_REPLAY);

    // REPLAY before pass 1 has left waits for it, and CANCEL waits for a free status slot.
    wire request_waits = ((state == STREAM) & ~pass2 & (request_op == OP_REPLAY)) |
                         ((state == ARMED) & (request_op == OP_CANCEL) & ~cancel & ~start);
    wire request_done = request & ~request_waits;

    // RECORDING
    wire       record_take = sample_valid & (start | ((state == RECORD) & ~record_done));
    wire [1:0] lane = sample_count[1:0];
    wire       sram_write = record_take & (lane == 2'd3);
    wire       record_end = (state == RECORD) & record_done & status_free;

    // STREAMING
    // The SRAM read for the next word is issued while lanes 2 and 3 of the current word are
    // offered, and repeated while they stall, so its data is there when lane 3 is taken.
    wire [9:0] last_sample = pass2 ? PASS2_LAST : PASS1_LAST;
    wire [8:0] last_word = {1'b0, last_sample[9:2]};
    wire       streaming = (state == STREAM);
    wire       words_left = streaming & (next_word <= last_word);
    wire       out_last = (out_sample == last_sample);
    wire       out_take = buffer_valid & wr_ready;
    wire       buffer_free = ~buffer_valid | (out_take & ((buffer_lane == 2'd3) | out_last));
    wire       load = buffer_free & fetch_live;
    wire       sram_read = words_left & (~buffer_valid | buffer_lane[1]);
    wire       stream_end = streaming & ~words_left & ~buffer_valid & ~fetch_live;
    wire       replay_end = stream_end & pass2 & status_free;

    // CONTROL
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            ack_q <= 1'b0;
            pass2 <= 1'b0;
            timer <= 24'd0;
            sample_count <= 10'd0;
            record_done <= 1'b0;
            next_word <= 9'd0;
            fetch_live <= 1'b0;
            buffer_valid <= 1'b0;
            buffer_lane <= 2'd0;
            out_sample <= 10'd0;
        end else begin
            // Request handshake
            if (request_done)
                ack_q <= 1'b1;
            else if (~req_sync)
                ack_q <= 1'b0;

            // Sequence
            if (arm) begin
                state <= ARMED;
                timer <= request_timeout;
                sample_count <= 10'd0;
                record_done <= 1'b0;
            end else if (start) begin
                state <= RECORD;
            end else if (expire | cancel) begin
                state <= IDLE;
            end else if (record_end) begin
                state <= STREAM;
                pass2 <= 1'b0;
                next_word <= 9'd0;
                out_sample <= 10'd0;
            end else if (stream_end & ~pass2) begin
                state <= WAIT_REPLAY;
            end else if (replay) begin
                state <= STREAM;
                pass2 <= 1'b1;
                next_word <= 9'd0;
                out_sample <= 10'd0;
            end else if (replay_end) begin
                state <= IDLE;
            end

            // Arm timeout, 0 disables
            if ((state == ARMED) && (timer > 24'd1))
                timer <= timer - 24'd1;

            // Sample counter
            if (record_take) begin
                sample_count <= sample_count + 10'd1;
                if (sample_count == PASS1_LAST)
                    record_done <= 1'b1;
            end

            // Read pipeline
            fetch_live <= sram_read & ~load;
            if (load) begin
                next_word <= next_word + 9'd1;
                buffer_valid <= 1'b1;
                buffer_lane <= 2'd0;
            end else if (buffer_free) begin
                buffer_valid <= 1'b0;
            end else if (out_take) begin
                buffer_lane <= buffer_lane + 2'd1;
            end
            if (out_take)
                out_sample <= out_sample + 10'd1;
        end
    end

    // STATUS HANDSHAKE
    wire       post = (record_end | expire | cancel | replay_end);
    wire [2:0] post_code = record_end ? STATUS_CAPTURED :
                           expire ? STATUS_TIMEOUT :
                           cancel ? STATUS_CANCELLED : STATUS_REPLAY_DONE;

    always @(posedge clk) begin
        if (rst) begin
            status_full <= 1'b0;
            st_req_q <= 1'b0;
            status_code <= 3'd0;
        end else begin
            if (post) begin
                status_full <= 1'b1;
                status_code <= post_code;
            end else if (st_req_q & st_ack_sync) begin
                status_full <= 1'b0;
            end

            if (st_req_q & st_ack_sync)
                st_req_q <= 1'b0;
            else if (status_full & ~st_ack_sync)
                st_req_q <= 1'b1;
        end
    end

    // CAPTURE STAGING
    // Lanes 0 to 2 of a word wait here, and lane 3 goes to the SRAMs straight from the input
    // register with them.
    wire [95:0] stage [0:2];

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : staging
            wire        stage_clk;
            reg  [95:0] staged;

            atc_clock_gate u_gate (
                .clk         (clk),
                .enable      (record_take && lane == slot),
                .test_enable (scan_en),
                .gclk        (stage_clk)
            );

            always @(posedge stage_clk)
                staged <= sample;

            assign stage[slot] = staged;
        end
    endgenerate

    // CAPTURE SRAMS
    wire [7:0]   sram_address = streaming ? next_word[7:0] : sample_count[9:2];
    wire         sram_enable = sram_write | sram_read;
    wire [127:0] ref_word;
    wire [127:0] fwd_word;
    wire [127:0] rev_word;

    atc_sram_256x128 cap_ref (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   ({sample[31:0], stage[2][31:0], stage[1][31:0], stage[0][31:0]}),
        .read_data    (ref_word)
    );

    atc_sram_256x128 cap_fwd (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   ({sample[63:32], stage[2][63:32], stage[1][63:32], stage[0][63:32]}),
        .read_data    (fwd_word)
    );

    atc_sram_256x128 cap_rev (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   ({sample[95:64], stage[2][95:64], stage[1][95:64], stage[0][95:64]}),
        .read_data    (rev_word)
    );

    // READ BUFFER
    wire         buffer_clk;
    reg  [383:0] buffer;

    atc_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (buffer_clk)
    );

    always @(posedge buffer_clk)
        buffer <= {rev_word, fwd_word, ref_word};

    // FIFO WRITE SIDE
    wire [31:0] ref_lane = buffer[32*buffer_lane +: 32];
    wire [31:0] fwd_lane = buffer[128 + 32*buffer_lane +: 32];
    wire [31:0] rev_lane = buffer[256 + 32*buffer_lane +: 32];

    assign wr_valid = buffer_valid;
    assign wr_data = {out_last, rev_lane, fwd_lane, ref_lane};
    assign ack = ack_q;
    assign st_req = st_req_q;
    assign st_data = status_code;

endmodule
