// Memory-polynomial basis rows from the gain-normalized replay stream.
(* keep_hierarchy *) // mapped alone, so that area recovery cannot stretch its carry chains
module atc_basis_gen (
    input          clk,
    input          rst,
    input          scan_en,
    input          flush,
    input  [31:0]  inv_gain,

    input          in_valid,
    input  [96:0]  in_data,
    output         in_ready,

    output reg [95:0] mul_a,
    output reg [95:0] mul_b,
    input  [191:0] mul_p,

    output         elem_valid,
    output [63:0]  elem_data,
    output [3:0]   elem_col,
    output         elem_last,
    input          elem_ready
);

    localparam [4:0] COMMIT_STEP = 5'd17;

    // Drop 14 fraction bits and clamp to Q1.15. The rounding half is added with the sum.
    function [15:0] saturate;
        input [33:0] value;
        begin
            if (value[33] & ~&value[32:29])
                saturate = 16'h8000;
            else if (~value[33] & |value[32:29])
                saturate = 16'h7fff;
            else
                saturate = value[29:14];
        end
    endfunction

    // SAMPLE INTAKE
    reg        computing;
    reg [4:0]  step;
    reg        stream_open; // a sample of the current stream has been taken
    reg [31:0] gain;
    reg [15:0] fwd_i;
    reg [15:0] fwd_q;
    reg [31:0] sample_ref;
    reg        sample_last;

    wire take = in_valid & ~computing;
    wire commit;

    assign in_ready = ~computing;

    always @(posedge clk) begin
        if (rst | flush) begin
            computing <= 1'b0;
            step <= 5'd0;
            stream_open <= 1'b0;
        end else if (take) begin
            computing <= 1'b1;
            step <= 5'd0;
            stream_open <= ~in_data[96];
        end else if (computing & (step != COMMIT_STEP | commit)) begin
            computing <= step != COMMIT_STEP;
            step <= step + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            if (~stream_open)
                gain <= inv_gain;
            fwd_i <= in_data[47:32];
            fwd_q <= in_data[63:48];
            sample_ref <= in_data[31:0];
            sample_last <= in_data[96];
        end
    end

    // ARITHMETIC STEPS
    // A product appears on mul_p three cycles after the step that presents its operands.
    wire [31:0] product_0 = mul_p[31:0];
    wire [31:0] product_1 = mul_p[63:32];
    wire [31:0] product_2 = mul_p[95:64];
    wire [31:0] product_3 = mul_p[127:96];
    wire [31:0] product_4 = mul_p[159:128];
    wire [31:0] product_5 = mul_p[191:160];

    reg [33:0] sum_i;
    reg [33:0] sum_q;
    reg [15:0] x_i;
    reg [15:0] x_q;
    reg [15:0] power;
    reg [15:0] order3_i;
    reg [15:0] order3_q;
    reg [15:0] order5_i;
    reg [15:0] order5_q;

    wire [15:0] x_i_next = saturate(sum_i);
    wire [15:0] x_q_next = saturate(sum_q);
    // |x|^2 is kept in Q2.14, so it fits a signed 16-bit multiplier operand up to 2.0.
    wire [15:0] power_next = |sum_i[33:31] ? 16'h7fff : {1'b0, sum_i[30:16]};

    wire at_step_3 = computing & (step == 5'd3);
    wire at_step_4 = computing & (step == 5'd4);
    wire at_step_7 = computing & (step == 5'd7);
    wire at_step_8 = computing & (step == 5'd8);
    wire at_step_11 = computing & (step == 5'd11);
    wire at_step_12 = computing & (step == 5'd12);
    wire at_step_15 = computing & (step == 5'd15);
    wire at_step_16 = computing & (step == 5'd16);

    // The correlator registers these operands at the end of the step that presents them.
    always @* begin
        mul_a = 96'b0;
        mul_b = 96'b0;
        if (computing & (step == 5'd0)) begin
            mul_a[63:0] = {fwd_q, fwd_i, fwd_q, fwd_i};
            mul_b[63:0] = {gain[15:0], gain[31:16], gain[31:16], gain[15:0]};
        end
        if (at_step_4) begin
            mul_a[95:64] = {x_q_next, x_i_next};
            mul_b[95:64] = {x_q_next, x_i_next};
        end
        if (at_step_8) begin
            mul_a[31:0] = {x_q, x_i};
            mul_b[31:0] = {power_next, power_next};
        end
        if (at_step_12) begin
            mul_a[63:32] = {x_q_next, x_i_next};
            mul_b[63:32] = {power, power};
        end
    end

    always @(posedge clk) begin
        if (at_step_3) begin
            sum_i <= {{2{product_0[31]}}, product_0} - {{2{product_1[31]}}, product_1} + 34'd8192;
            sum_q <= {{2{product_2[31]}}, product_2} + {{2{product_3[31]}}, product_3} + 34'd8192;
        end
        if (at_step_7)
            sum_i <= {2'b0, product_4} + {2'b0, product_5} + 34'd32768;
        if (at_step_11) begin
            sum_i <= {{2{product_0[31]}}, product_0} + 34'd8192;
            sum_q <= {{2{product_1[31]}}, product_1} + 34'd8192;
        end
        if (at_step_15) begin
            sum_i <= {{2{product_2[31]}}, product_2} + 34'd8192;
            sum_q <= {{2{product_3[31]}}, product_3} + 34'd8192;
        end
    end

    always @(posedge clk) begin
        if (at_step_4) begin
            x_i <= x_i_next;
            x_q <= x_q_next;
        end
        if (at_step_8)
            power <= power_next;
        if (at_step_12) begin
            order3_i <= x_i_next;
            order3_q <= x_q_next;
        end
        if (at_step_16) begin
            order5_i <= x_i_next;
            order5_q <= x_q_next;
        end
    end

    // COMPUTED SAMPLE
    reg        next_valid;
    reg [31:0] next_x;
    reg [31:0] next_order3;
    reg [31:0] next_order5;
    reg [31:0] next_ref;
    reg        next_last;

    wire shift;

    assign commit = computing & (step == COMMIT_STEP) & (~next_valid | shift);

    always @(posedge clk) begin
        if (rst | flush)
            next_valid <= 1'b0;
        else if (commit)
            next_valid <= 1'b1;
        else if (shift)
            next_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (commit) begin
            next_x <= {x_q, x_i};
            next_order3 <= {order3_q, order3_i};
            next_order5 <= {order5_q, order5_i};
            next_ref <= sample_ref;
            next_last <= sample_last;
        end
    end

    // TAP LINE
    reg [127:0] taps_x;      // tap k at [32k+31:32k], tap 0 newest
    reg [127:0] taps_order3;
    reg [127:0] taps_order5;
    reg [31:0]  row_ref;
    reg         row_last;
    reg [2:0]   fill;
    reg         row_active;
    reg [3:0]   column;

    wire       emit_ready;
    wire       row_end = row_active & emit_ready & (column == 4'd12);
    wire       stream_end = row_end & row_last;
    wire [2:0] fill_base = stream_end ? 3'd0 : fill;
    wire [2:0] fill_next = (fill_base == 3'd4) ? 3'd4 : fill_base + 3'd1;
    wire       forms_row = fill_next == 3'd4;

    assign shift = next_valid & (~row_active | row_end);

    always @(posedge clk) begin
        if (rst | flush) begin
            fill <= 3'd0;
            row_active <= 1'b0;
            row_last <= 1'b0;
            column <= 4'd0;
        end else if (shift) begin
            fill <= (next_last & ~forms_row) ? 3'd0 : fill_next;
            row_active <= forms_row;
            row_last <= next_last;
            column <= 4'd0;
        end else begin
            if (stream_end)
                fill <= 3'd0;
            if (row_end)
                row_active <= 1'b0;
            if (row_active & emit_ready)
                column <= column + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (shift) begin
            taps_x <= {taps_x[95:0], next_x};
            taps_order3 <= {taps_order3[95:0], next_order3};
            taps_order5 <= {taps_order5[95:0], next_order5};
            row_ref <= next_ref;
        end
    end

    // ELEMENT SELECT
    reg [31:0] element;

    always @* begin
        case (column)
            4'd0: element = taps_x[31:0];
            4'd1: element = taps_x[63:32];
            4'd2: element = taps_x[95:64];
            4'd3: element = taps_x[127:96];
            4'd4: element = taps_order3[31:0];
            4'd5: element = taps_order3[63:32];
            4'd6: element = taps_order3[95:64];
            4'd7: element = taps_order3[127:96];
            4'd8: element = taps_order5[31:0];
            4'd9: element = taps_order5[63:32];
            4'd10: element = taps_order5[95:64];
            4'd11: element = taps_order5[127:96];
            default: element = row_ref;
        endcase
    end

    // Q1.15 to Q9.22 is a left shift by 7 with sign extension.
    wire [63:0] element_wide = {{9{element[31]}}, element[31:16], 7'b0,
                                {9{element[15]}}, element[15:0], 7'b0};

    // ELEMENT OUTPUT REGISTER
    wire [68:0] elem_word;

    atc_pipe #(.WIDTH(69)) u_elem_reg (
        .clk       (clk),
        .rst       (rst | flush),
        .scan_en   (scan_en),
        .in_valid  (row_active),
        .in_data   ({row_last & (column == 4'd12), column, element_wide}),
        .in_ready  (emit_ready),
        .out_valid (elem_valid),
        .out_data  (elem_word),
        .out_ready (elem_ready)
    );

    assign elem_last = elem_word[68];
    assign elem_col = elem_word[67:64];
    assign elem_data = elem_word[63:0];

endmodule
