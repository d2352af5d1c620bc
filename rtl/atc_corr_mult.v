// Signed 16x16 multiplier with operand register, Booth carry-save stage and final adder stage.
module atc_corr_mult (
    input         clk,
    input  [15:0] a_next,
    input  [15:0] b_next,
    output [31:0] p
);

    // Three-to-two compression of whole rows, returned as {carry, sum}.
    function [63:0] compress;
        input [31:0] x;
        input [31:0] y;
        input [31:0] z;
        begin
            compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
        end
    endfunction

    // OPERANDS
    reg [15:0] a;
    reg [15:0] b;

    always @(posedge clk) begin
        a <= a_next;
        b <= b_next;
    end

    // BOOTH PARTIAL PRODUCTS
    // Radix-4 digits of b select 0, a or 2a; a negative digit inverts its row and adds its
    // one at the row's weight in the separate correction row.
    wire [31:0] a_wide = {{16{a[15]}}, a};
    wire [16:0] b_pairs = {b, 1'b0};
    wire [31:0] rows [0:7];
    wire [31:0] correction;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_booth
            wire [2:0]  digit = b_pairs[2*i+2:2*i];
            wire        one = digit[1] ^ digit[0];
            wire        two = (digit == 3'b011) | (digit == 3'b100);
            wire        negative = digit[2];
            wire [31:0] magnitude = one ? a_wide : (two ? {a_wide[30:0], 1'b0} : 32'b0);
            assign rows[i] = (negative ? ~magnitude : magnitude) << (2 * i);
            assign correction[2*i] = negative;
            assign correction[2*i+1] = 1'b0;
        end
    endgenerate

    assign correction[31:16] = 16'b0;

    // CARRY-SAVE TREE
    wire [63:0] level1_a = compress(rows[0], rows[1], rows[2]);
    wire [63:0] level1_b = compress(rows[3], rows[4], rows[5]);
    wire [63:0] level1_c = compress(rows[6], rows[7], correction);
    wire [63:0] level2_a = compress(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
    wire [63:0] level2_b = compress(level1_b[63:32], level1_c[31:0], level1_c[63:32]);
    wire [63:0] level3 = compress(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
    wire [63:0] level4 = compress(level3[31:0], level3[63:32], level2_b[63:32]);

    reg [31:0] sum_row;
    reg [31:0] carry_row;

    always @(posedge clk) begin
        sum_row <= level4[31:0];
        carry_row <= level4[63:32];
    end

    // FINAL ADDER
    reg [31:0] product;

    always @(posedge clk)
        product <= sum_row + carry_row;

    assign p = product;

endmodule
