// Register slice with a skid entry, so that in_ready comes straight from a flop.
//
// Each input bit loads one register only, the input register, with nothing but hold padding
// ahead of it at a port. A beat that can't leave while the next one arrives moves from the input
// register into the skid register, so the skid register is loaded from the input register and
// never from the input. The older beat is the skid register's whenever both are full.
module atc_pipe #(
    parameter WIDTH = 8
) (
    input              clk,
    input              rst,
    input              scan_en,

    input              in_valid,
    input  [WIDTH-1:0] in_data,
    output             in_ready,

    output             out_valid,
    output [WIDTH-1:0] out_data,
    input              out_ready
);

    reg             in_valid_q;
    reg [WIDTH-1:0] in_data_q;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;
    reg             in_ready_q;

    // in_ready_q is low while the skid register is full, so a beat is taken only with the skid
    // register empty, and the input register's beat can move into it.
    wire in_take = in_valid & in_ready_q;
    wire skid_load = in_take & in_valid_q & ~out_ready;
    wire skid_next = skid_valid ? ~out_ready : skid_load;

    // CONTROL
    always @(posedge clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
            skid_valid <= 1'b0;
            in_ready_q <= 1'b0;
        end else begin
            if (in_take)
                in_valid_q <= 1'b1;
            else if (~skid_valid & out_ready)
                in_valid_q <= 1'b0;
            skid_valid <= skid_next;
            in_ready_q <= ~skid_next;
        end
    end

    // DATA REGISTERS
    wire in_clk;
    wire skid_clk;

    atc_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (in_take),
        .test_enable (scan_en),
        .gclk        (in_clk)
    );

    atc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gclk        (skid_clk)
    );

    always @(posedge in_clk)
        in_data_q <= in_data;

    always @(posedge skid_clk)
        skid_data <= in_data_q;

    assign in_ready = in_ready_q;
    assign out_valid = in_valid_q | skid_valid;
    assign out_data = skid_valid ? skid_data : in_data_q;

endmodule
