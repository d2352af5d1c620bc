// Forward and reverse coupler correlator on six shared multipliers.
(* keep_hierarchy *) // mapped alone, so that area recovery cannot stretch its carry chains
module atc_correlator (
    input          clk,
    input          rst,
    input          scan_en,
    input          pass,
    input          discard,
    input          flush,

    input          in_valid,
    input  [96:0]  in_data,
    output         in_ready,

    output reg     last_pop,
    output reg     acc_valid,
    output reg [43:0] acc_rf_i,
    output reg [43:0] acc_rf_q,
    output reg [43:0] acc_ff,
    output reg     discard_last,

    output         bas_valid,
    output [96:0]  bas_data,
    input          bas_ready,

    input  [95:0]  mul_a,
    input  [95:0]  mul_b,
    output [191:0] mul_p
);

    // PASS SELECT
    // The pass and discard controls come from the sequencer and fan out to 200 mux selects,
    // so they are registered here and take effect one cycle after they change.
    reg pass_q;
    reg discard_q;

    always @(posedge clk) begin
        if (rst) begin
            pass_q <= 1'b0;
            discard_q <= 1'b0;
        end else begin
            pass_q <= pass;
            discard_q <= discard;
        end
    end

    // STREAM INPUT
    // In the tuning pass the FIFO word goes straight into the multiplier operand registers,
    // which are the FIFO output register of this pass. The refit pass goes through a skid
    // register to the basis generator.
    reg  tuning_ready;
    reg  draining;    // last tuning sample taken, its sum not yet complete
    reg  expect_first;
    wire forward_ready;
    wire tuning_take = in_valid & tuning_ready & ~pass_q;
    wire tuning_last = tuning_take & in_data[96];
    wire sum_complete;
    wire draining_next = tuning_last | (draining & ~sum_complete);

    assign in_ready = pass_q ? forward_ready : tuning_ready;

    // A new tuning pass waits until the previous sum is complete, because its first sample
    // clears the accumulators on its way down the multiplier pipeline.
    always @(posedge clk) begin
        if (rst | flush) begin
            tuning_ready <= 1'b0;
            draining <= 1'b0;
            expect_first <= 1'b1;
        end else begin
            tuning_ready <= ~draining_next;
            draining <= draining_next;
            if (tuning_take)
                expect_first <= tuning_last;
        end
    end

    wire        forward_valid;
    wire [96:0] forward_data;

    atc_pipe #(.WIDTH(97)) u_fifo_reg (
        .clk       (clk),
        .rst       (rst | flush),
        .scan_en   (scan_en),
        .in_valid  (in_valid & pass_q),
        .in_data   (in_data),
        .in_ready  (forward_ready),
        .out_valid (forward_valid),
        .out_data  (forward_data),
        .out_ready (discard_q | bas_ready)
    );

    wire discard_take = forward_valid & discard_q;

    assign bas_valid = forward_valid & ~discard_q;
    assign bas_data = forward_data;

    // MULTIPLIERS
    wire [15:0] fwd_i = in_data[47:32];
    wire [15:0] fwd_q = in_data[63:48];
    wire [15:0] rev_i = in_data[79:64];
    wire [15:0] rev_q = in_data[95:80];

    wire [95:0] tuning_a = {fwd_q, fwd_i, rev_i, rev_q, rev_q, rev_i};
    wire [95:0] tuning_b = {fwd_q, fwd_i, fwd_q, fwd_i, fwd_q, fwd_i};
    wire [95:0] operand_a = pass_q ? mul_a : tuning_a;
    wire [95:0] operand_b = pass_q ? mul_b : tuning_b;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_mult
            atc_corr_mult u_mult (
                .clk    (clk),
                .a_next (operand_a[16*k+15:16*k]),
                .b_next (operand_b[16*k+15:16*k]),
                .p      (mul_p[32*k+31:32*k])
            );
        end
    endgenerate

    // VALID PIPELINE
    reg operand_valid;
    reg operand_first;
    reg operand_last;
    reg multiply_valid;
    reg multiply_first;
    reg multiply_last;
    reg product_valid;
    reg product_first;
    reg product_last;
    reg pair_valid;
    reg pair_last;

    always @(posedge clk) begin
        if (rst | flush) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            multiply_valid <= 1'b0;
            multiply_first <= 1'b0;
            multiply_last <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            pair_valid <= 1'b0;
            pair_last <= 1'b0;
        end else begin
            operand_valid <= tuning_take;
            operand_first <= tuning_take & expect_first;
            operand_last <= tuning_last;
            multiply_valid <= operand_valid;
            multiply_first <= operand_first;
            multiply_last <= operand_last;
            product_valid <= multiply_valid;
            product_first <= multiply_first;
            product_last <= multiply_last;
            pair_valid <= product_valid;
            pair_last <= product_last;
        end
    end

    assign sum_complete = pair_valid & pair_last;

    // PRODUCT PAIRS
    // Each pair of products is summed into a register of its own, so that every accumulator
    // sees a single registered operand and its add is a plain two-input carry chain.
    wire [32:0] product_0 = {mul_p[31], mul_p[31:0]};
    wire [32:0] product_1 = {mul_p[63], mul_p[63:32]};
    wire [32:0] product_2 = {mul_p[95], mul_p[95:64]};
    wire [32:0] product_3 = {mul_p[127], mul_p[127:96]};
    wire [32:0] product_4 = {1'b0, mul_p[159:128]};
    wire [32:0] product_5 = {1'b0, mul_p[191:160]};

    reg [32:0] pair_rf_i;
    reg [32:0] pair_rf_q;
    reg [32:0] pair_ff;

    always @(posedge clk) begin
        if (product_valid) begin
            pair_rf_i <= product_0 + product_1;
            pair_rf_q <= product_2 - product_3;
            pair_ff <= product_4 + product_5;
        end
    end

    // ACCUMULATE
    // The clear comes from the product stage, one cycle ahead of the first pair, so the adders
    // start straight from the accumulator flops.
    wire clear = product_valid & product_first;

    always @(posedge clk) begin
        if (rst | flush | clear) begin
            acc_rf_i <= 44'b0;
            acc_rf_q <= 44'b0;
            acc_ff <= 44'b0;
        end else if (pair_valid) begin
            acc_rf_i <= acc_rf_i + {{11{pair_rf_i[32]}}, pair_rf_i};
            acc_rf_q <= acc_rf_q + {{11{pair_rf_q[32]}}, pair_rf_q};
            acc_ff <= acc_ff + {11'b0, pair_ff};
        end
    end

    always @(posedge clk) begin
        if (rst | flush)
            acc_valid <= 1'b0;
        else
            acc_valid <= sum_complete;
    end

    // STREAM EVENTS
    always @(posedge clk) begin
        if (rst | flush) begin
            last_pop <= 1'b0;
            discard_last <= 1'b0;
        end else begin
            last_pop <= tuning_last;
            discard_last <= discard_take & forward_data[96];
        end
    end

endmodule
