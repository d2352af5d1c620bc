// Two-flop synchronizer for single bits, Gray codes and held levels.
module atc_sync #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 0
) (
    input              clk,
    input              rst,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_ff1;
    reg [WIDTH-1:0] sync_ff2;

    always @(posedge clk) begin
        if (rst) begin
            sync_ff1 <= RESET_VALUE;
            sync_ff2 <= RESET_VALUE;
        end else begin
            sync_ff1 <= d;
            sync_ff2 <= sync_ff1;
        end
    end

    assign q = sync_ff2;

endmodule
