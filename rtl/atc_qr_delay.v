// Plain shift-register delay for pipeline side data.
module atc_qr_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 1,
    parameter CLEAR = 0
) (
    input              clk,
    input              rst,
    input  [WIDTH-1:0] in,
    output [WIDTH-1:0] out
);

    reg [WIDTH-1:0] stage [0:DEPTH-1];

    integer index;

    // Only the valid flags are cleared, because the data behind them is never used unqualified.
    always @(posedge clk) begin
        if (CLEAR != 0 && rst) begin
            for (index = 0; index < DEPTH; index = index + 1)
                stage[index] <= {WIDTH{1'b0}};
        end else begin
            stage[0] <= in;
            for (index = 1; index < DEPTH; index = index + 1)
                stage[index] <= stage[index - 1];
        end
    end

    assign out = stage[DEPTH-1];

endmodule
