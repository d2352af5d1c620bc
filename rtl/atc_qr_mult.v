// Two-stage pipelined multiplier, split on the second operand, or a square of the first.
module atc_qr_mult #(
    parameter A_WIDTH = 32,
    parameter B_WIDTH = 18,
    parameter A_SIGNED = 1,
    parameter B_SIGNED = 1,
    parameter SQUARE = 0        // product = a * a, b unused, each cross product formed once
) (
    input                          clk,
    input  [A_WIDTH-1:0]           a,
    input  [B_WIDTH-1:0]           b,
    output [A_WIDTH+B_WIDTH-1:0]   product
);

    generate
        if (SQUARE != 0) begin : square

            localparam BITS = A_WIDTH - 1;
            localparam SPLIT = BITS / 2;
            localparam WIDE = A_WIDTH + B_WIDTH;

            // For a < 0 the square is taken of the one's complement m = ~a, since a^2 = m^2 + 2m + 1.
            // m^2 is the sum of m_i 2^(2i) and, for every i, m_i (m mod 2^i) 2^(i+1).
            wire            negative = A_SIGNED ? a[A_WIDTH-1] : 1'b0;
            wire [BITS-1:0] magnitude = a[BITS-1:0] ^ {BITS{negative}};

            reg [WIDE-1:0] diagonal;
            reg [WIDE-1:0] low_sum;
            reg [WIDE-1:0] high_sum;

            integer i;

            always @* begin
                diagonal = {WIDE{1'b0}};
                for (i = 0; i < BITS; i = i + 1)
                    diagonal[2*i] = magnitude[i];
                low_sum = ({{(WIDE-BITS-1){1'b0}}, magnitude, negative} & {WIDE{negative}}) + diagonal;
                for (i = 1; i < SPLIT; i = i + 1)
                    low_sum = low_sum + ((({{(WIDE-BITS){1'b0}}, magnitude} & ~({WIDE{1'b1}} << i)) << (i + 1)) & {WIDE{magnitude[i]}});
                high_sum = {WIDE{1'b0}};
                for (i = SPLIT; i < BITS; i = i + 1)
                    high_sum = high_sum + ((({{(WIDE-BITS){1'b0}}, magnitude} & ~({WIDE{1'b1}} << i)) << (i + 1)) & {WIDE{magnitude[i]}});
            end

            // PARTIAL SUMS
            reg [WIDE-1:0] part_low;
            reg [WIDE-1:0] part_high;

            always @(posedge clk) begin
                part_low <= low_sum;
                part_high <= high_sum;
            end

            // SUM
            reg [WIDE-1:0] sum;

            always @(posedge clk)
                sum <= part_low + part_high;

            assign product = sum;

        end else begin : multiply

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

        end
    endgenerate

endmodule
