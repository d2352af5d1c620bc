// One component of the reflection divider: magnitude, radix-4 quotient and rounding.
module atc_div_channel (
    input         clk,
    input         rst,
    input         load,
    input         iterate,
    input         finish,
    input         zero,
    input  [43:0] numerator,
    input  [43:0] divisor_in,
    input  [43:0] divisor,
    input  [45:0] divisor_x3,
    output reg [15:0] result
);

    // NORMALIZE
    wire [47:0] numerator_wide = {{4{numerator[43]}}, numerator};
    wire [47:0] divisor_x4 = {2'b0, divisor_in, 2'b0};
    wire [47:0] above_positive = numerator_wide - divisor_x4;
    wire [47:0] above_negative = numerator_wide + divisor_x4;
    wire        negative_in = numerator[43];
    wire        overflow_in = negative_in ? (above_negative[47] | ~|above_negative)
                                          : ~above_positive[47];

    reg        negative;
    reg        overflow;
    reg [46:0] partial; // remainder times four, ready for the next digit
    reg [17:0] quotient;

    // DIVIDE
    // Each step stores the new remainder already shifted, so the subtractors start straight
    // from a flop. The load puts the magnitude in unshifted for the first (integer) digit.
    wire [46:0] less_1 = partial - {3'b0, divisor};
    wire [46:0] less_2 = partial - {2'b0, divisor, 1'b0};
    wire [46:0] less_3 = partial - {1'b0, divisor_x3};

    always @(posedge clk) begin
        if (load) begin
            negative <= negative_in;
            overflow <= overflow_in;
            partial <= {3'b0, negative_in ? -numerator : numerator};
        end else if (iterate) begin
            if (~less_3[46]) begin
                partial <= {1'b0, less_3[43:0], 2'b0};
                quotient <= {quotient[15:0], 2'd3};
            end else if (~less_2[46]) begin
                partial <= {1'b0, less_2[43:0], 2'b0};
                quotient <= {quotient[15:0], 2'd2};
            end else if (~less_1[46]) begin
                partial <= {1'b0, less_1[43:0], 2'b0};
                quotient <= {quotient[15:0], 2'd1};
            end else begin
                partial <= {1'b0, partial[43:0], 2'b0};
                quotient <= {quotient[15:0], 2'd0};
            end
        end
    end

    // ROUND AND SATURATE
    wire [18:0] rounded = {1'b0, quotient} + 19'd1;
    wire [17:0] magnitude = rounded[18:1];
    wire        positive_clip = overflow | (|magnitude[17:15]);
    wire        negative_clip = overflow | (|magnitude[17:16]) | (magnitude[15] & |magnitude[14:0]);

    always @(posedge clk) begin
        if (rst)
            result <= 16'd0;
        else if (finish) begin
            if (zero)
                result <= 16'd0;
            else if (~negative)
                result <= positive_clip ? 16'h7fff : magnitude[15:0];
            else
                result <= negative_clip ? 16'h8000 : -magnitude[15:0];
        end
    end

endmodule
