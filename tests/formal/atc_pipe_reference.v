// Reference for the equivalence proof: the register slice as it stood before its input register
// (commit 9a5a2a8), whose inputs loaded both the output and the skid register. Under
// PIPE_REFERENCE_BROKEN its skid register takes the output register instead of the input, which
// repeats a word and must fail the proof.
module atc_pipe_reference #(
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

    reg             out_valid_q;
    reg [WIDTH-1:0] out_data_q;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;
    reg             in_ready_q;

    wire in_take = in_valid & in_ready_q;
    wire out_free = ~out_valid_q | out_ready;
    wire out_load = out_free & (skid_valid | in_take);
    wire skid_load = in_take & ~out_free;

    // CONTROL
    always @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
            skid_valid <= 1'b0;
            in_ready_q <= 1'b0;
        end else begin
            if (out_free)
                out_valid_q <= skid_valid | in_take;
            if (out_free)
                skid_valid <= 1'b0;
            else if (in_take)
                skid_valid <= 1'b1;
            in_ready_q <= out_free | ~(skid_valid | in_take);
        end
    end

    // DATA REGISTERS
    wire out_clk;
    wire skid_clk;

    atc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    atc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gclk        (skid_clk)
    );

    always @(posedge out_clk)
        out_data_q <= skid_valid ? skid_data : in_data;

`ifdef PIPE_REFERENCE_BROKEN
    always @(posedge skid_clk)
        skid_data <= out_data_q;
`else
    always @(posedge skid_clk)
        skid_data <= in_data;
`endif

    assign in_ready = in_ready_q;
    assign out_valid = out_valid_q;
    assign out_data = out_data_q;

endmodule
