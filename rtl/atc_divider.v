// Reflection coefficient divider, gamma = rf / ff in Q1.15, fixed 11-cycle latency.
(* keep_hierarchy *) // mapped alone, so that area recovery cannot stretch its carry chains
module atc_divider (
    input         clk,
    input         rst,
    input         flush,

    input         in_valid,
    input  [43:0] rf_i,
    input  [43:0] rf_q,
    input  [43:0] ff,
    input  [43:0] fwd_floor,

    output reg    out_valid,
    output [15:0] gamma_i,
    output [15:0] gamma_q,
    output reg    low_signal
);

    // CONTROL
    reg       running;
    reg [3:0] step;
    reg       finishing;

    wire start = in_valid & ~running & ~finishing;

    always @(posedge clk) begin
        if (rst | flush) begin
            running <= 1'b0;
            step <= 4'd0;
            finishing <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= finishing;
            finishing <= running & (step == 4'd8);
            if (start) begin
                running <= 1'b1;
                step <= 4'd0;
            end else if (running) begin
                running <= step != 4'd8;
                step <= step + 4'd1;
            end
        end
    end

    // SHARED DIVISOR
    reg [43:0] divisor;
    reg [45:0] divisor_x3;
    reg        zero;
    reg        below_floor;

    always @(posedge clk) begin
        if (start) begin
            divisor <= ff;
            divisor_x3 <= {2'b0, ff} + {1'b0, ff, 1'b0};
            zero <= ~|ff;
            below_floor <= ff < fwd_floor;
        end
    end

    always @(posedge clk) begin
        if (rst)
            low_signal <= 1'b0;
        else if (finishing)
            low_signal <= below_floor;
    end

    // COMPONENTS
    wire [15:0] result_i;
    wire [15:0] result_q;

    atc_div_channel u_channel_i (
        .clk        (clk),
        .rst        (rst),
        .load       (start),
        .iterate    (running),
        .finish     (finishing),
        .zero       (zero),
        .numerator  (rf_i),
        .divisor_in (ff),
        .divisor    (divisor),
        .divisor_x3 (divisor_x3),
        .result     (result_i)
    );

    atc_div_channel u_channel_q (
        .clk        (clk),
        .rst        (rst),
        .load       (start),
        .iterate    (running),
        .finish     (finishing),
        .zero       (zero),
        .numerator  (rf_q),
        .divisor_in (ff),
        .divisor    (divisor),
        .divisor_x3 (divisor_x3),
        .result     (result_q)
    );

    assign gamma_i = result_i;
    assign gamma_q = result_q;

endmodule
