// Two-stage pipelined multiplier, split on the second operand.
module atc_qr_mult #(
    parameter A_WIDTH = 32,
    parameter B_WIDTH = 18,
    parameter A_SIGNED = 1,
    parameter B_SIGNED = 1
) (
    input                          clk,
    input  [A_WIDTH-1:0]           a,
    input  [B_WIDTH-1:0]           b,
    output [A_WIDTH+B_WIDTH-1:0]   product
);

    localparam LOW_WIDTH = B_WIDTH / 2;
    localparam HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    wire signed [A_WIDTH:0] a_wide = {A_SIGNED ? a[A_WIDTH-1] : 1'b0, a};
    wire signed [HIGH_WIDTH:0] b_high = {B_SIGNED ? b[B_WIDTH-1] : 1'b0, b[B_WIDTH-1:LOW_WIDTH]};
    wire signed [LOW_WIDTH:0] b_low = {1'b0, b[LOW_WIDTH-1:0]};

    // PARTIAL PRODUCTS
    reg signed [A_WIDTH+HIGH_WIDTH+1:0] part_high;
    reg signed [A_WIDTH+LOW_WIDTH+1:0] part_low;

    always @(posedge clk) begin
        part_high <= a_wide * b_high;
        part_low <= a_wide * b_low;
    end

    // SUM
    reg signed [A_WIDTH+B_WIDTH+1:0] sum;

    always @(posedge clk)
        sum <= (part_high <<< LOW_WIDTH) + part_low;

    assign product = sum[A_WIDTH+B_WIDTH-1:0];

endmodule
