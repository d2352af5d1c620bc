// Formal top: the register slice against its reference with the same inputs. Once a reset edge
// has passed, both must show the same in_ready and out_valid, and the same out_data while
// out_valid is high. scan_en stays low, as in every functional mode.
module atc_pipe_equiv #(
    parameter WIDTH = 3
) (
    input             clk,
    input             rst,
    input             in_valid,
    input [WIDTH-1:0] in_data,
    input             out_ready
);

    wire             ready_new, ready_ref;
    wire             valid_new, valid_ref;
    wire [WIDTH-1:0] data_new, data_ref;

    atc_pipe #(.WIDTH(WIDTH)) dut (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .in_valid(in_valid), .in_data(in_data), .in_ready(ready_new),
        .out_valid(valid_new), .out_data(data_new), .out_ready(out_ready));

    atc_pipe_reference #(.WIDTH(WIDTH)) ref_pipe (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .in_valid(in_valid), .in_data(in_data), .in_ready(ready_ref),
        .out_valid(valid_ref), .out_data(data_ref), .out_ready(out_ready));

    reg reset_seen = 1'b0;
    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @* begin
        if (reset_seen) begin
            assert (ready_new == ready_ref);
            assert (valid_new == valid_ref);
            if (valid_ref)
                assert (data_new == data_ref);
        end
    end

    // A run in which the slice has held two words and passed a third.
    reg [1:0] passed = 2'd0;
    always @(posedge clk)
        if (reset_seen && !rst && valid_ref && out_ready && passed != 2'd3)
            passed <= passed + 2'd1;
    always @* cover (reset_seen && !ready_ref && passed == 2'd3);

endmodule
