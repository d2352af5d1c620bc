// Back substitution of R c = y into the twelve Q2.14 coefficients of a set.
module atc_back_subst (
    input              clk,
    input              rst,

    input              start,
    input      [5:0]   start_set,
    input      [31:0]  diag_floor,
    output reg         busy,

    output reg         rd_enable,
    output reg [3:0]   rd_row,
    output reg [3:0]   rd_col,
    input      [63:0]  rd_data,
    input      [30:0]  rd_recip,

    output reg [27:0]  mul_a_i,
    output reg [27:0]  mul_a_q,
    output reg [34:0]  mul_b_i,
    output reg [34:0]  mul_b_q,
    input      [57:0]  mul_p_i,
    input      [57:0]  mul_p_q,

    output reg         set_valid,
    output reg [5:0]   set_index,
    output reg [383:0] coef,
    output reg         refused,
    output reg         done
);

    localparam KIND_NONE = 2'd0;
    localparam KIND_RIGHT = 2'd1;
    localparam KIND_TERM = 2'd2;
    localparam KIND_DIAG = 2'd3;
    localparam KIND_SCALE = 2'd3;   // the diagonal's code, reused after the operand stage

    localparam HOLE_PHASE = 4'd8;
    localparam LAST_PHASE = 4'd14;

    // READ SEQUENCE
    // The reads advance in steps of 15 cycles. Phase 0 of a step reads the last term of row (the
    // one that needs the coefficient just solved), phase 1 its diagonal, phase 2 the right-hand
    // side of the next row and later phases the next row's other terms. The multiply that scales
    // row by 1/R_ii takes the operand slot of phase 8, so phase 8 reads nothing, and the next
    // step's phase 0 is the first read whose operand can see the new coefficient.
    reg [3:0] row;
    reg [3:0] phase;
    reg [3:0] term_col;
    reg       reading;
    reg [1:0] issue_kind;
    reg       issue_last;

    wire [3:0] next_row = row - 4'd1;

    reg        output_write;
    reg [3:0]  output_row;

    wire finish = output_write && (output_row == 4'd0);

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            reading <= 1'b0;
            rd_enable <= 1'b0;
            issue_kind <= KIND_NONE;
            issue_last <= 1'b0;
        end else begin
            rd_enable <= 1'b0;
            issue_kind <= KIND_NONE;
            issue_last <= 1'b0;

            if (start && !busy) begin
                busy <= 1'b1;
                reading <= 1'b1;
                set_index <= start_set;
                row <= 4'd11;
                phase <= 4'd0;
                rd_enable <= 1'b1;
                rd_row <= 4'd11;
                rd_col <= 4'd12;
                issue_kind <= KIND_RIGHT;
                issue_last <= 1'b1;
            end else if (reading) begin
                phase <= (phase == LAST_PHASE) ? 4'd0 : phase + 4'd1;

                if (phase == 4'd0) begin
                    rd_enable <= 1'b1;
                    rd_row <= row;
                    rd_col <= row;
                    issue_kind <= KIND_DIAG;
                    if (row == 4'd0)
                        reading <= 1'b0;
                end else if (phase == 4'd1) begin
                    rd_enable <= 1'b1;
                    rd_row <= next_row;
                    rd_col <= 4'd12;
                    issue_kind <= KIND_RIGHT;
                    term_col <= 4'd11;
                end else if (phase == LAST_PHASE) begin
                    row <= next_row;
                    rd_enable <= 1'b1;
                    rd_row <= next_row;
                    rd_col <= row;
                    issue_kind <= KIND_TERM;
                    issue_last <= 1'b1;
                end else if (phase + 4'd1 != HOLE_PHASE && term_col > row) begin
                    rd_enable <= 1'b1;
                    rd_row <= next_row;
                    rd_col <= term_col;
                    issue_kind <= KIND_TERM;
                    term_col <= term_col - 4'd1;
                end
            end

            if (finish)
                busy <= 1'b0;
        end
    end

    wire [1:0] arrive_kind;
    wire       arrive_last;
    wire [3:0] arrive_row;
    wire [3:0] arrive_col;

    atc_qr_delay #(.WIDTH(3), .DEPTH(2), .CLEAR(1)) u_arrive_kind (
        .clk(clk), .rst(rst), .in({issue_last, issue_kind}), .out({arrive_last, arrive_kind}));
    atc_qr_delay #(.WIDTH(8), .DEPTH(2)) u_arrive_place (
        .clk(clk), .rst(rst), .in({rd_row, rd_col}), .out({arrive_row, arrive_col}));

    // OPERANDS
    // Every multiply is a complex product a b on the rotation unit's multipliers: the right-hand
    // side as -2^18 y, a term as c_j R_ij and the scale as (1/R_ii) times the numerator.
    reg signed [23:0] internal_i [0:11];
    reg signed [23:0] internal_q [0:11];
    reg        [24:0] recip;              // {shift, mantissa[25:6]}, the low mantissa bits are zero
    reg               refuse;
    reg signed [34:0] numerator_i;
    reg signed [34:0] numerator_q;
    reg               numerate;
    reg               scale;
    reg        [3:0]  scale_row;
    reg        [1:0]  operand_kind;
    reg               operand_last;
    reg        [3:0]  operand_row;

    always @(posedge clk) begin
        if (rst) begin
            operand_kind <= KIND_NONE;
            operand_last <= 1'b0;
        end else begin
            operand_kind <= scale ? KIND_SCALE : (arrive_kind == KIND_DIAG ? KIND_NONE : arrive_kind);
            operand_last <= ~scale & arrive_last;
        end
        operand_row <= scale ? scale_row : arrive_row;

        if (scale) begin
            mul_a_i <= {8'd0, recip[19:0]};
            mul_a_q <= 28'd0;
            mul_b_i <= numerator_i;
            mul_b_q <= numerator_q;
        end else begin
            mul_a_i <= (arrive_kind == KIND_RIGHT) ? -28'd262144 : {{4{internal_i[arrive_col][23]}}, internal_i[arrive_col]};
            mul_a_q <= (arrive_kind == KIND_RIGHT) ? 28'd0 : {{4{internal_q[arrive_col][23]}}, internal_q[arrive_col]};
            mul_b_i <= {{3{rd_data[31]}}, rd_data[31:0]};
            mul_b_q <= {{3{rd_data[63]}}, rd_data[63:32]};
        end

        if (arrive_kind == KIND_DIAG)
            recip <= rd_recip[30:6];
    end

    always @(posedge clk) begin
        if (start && !busy)
            refuse <= 1'b0;
        else if (arrive_kind == KIND_DIAG && rd_data[31:0] < diag_floor)
            refuse <= 1'b1;
    end

    // PRODUCTS
    wire [1:0] product_kind;
    wire       product_last;
    wire [3:0] product_row;

    atc_qr_delay #(.WIDTH(3), .DEPTH(5), .CLEAR(1)) u_product_kind (
        .clk(clk), .rst(rst), .in({operand_last, operand_kind}), .out({product_last, product_kind}));
    atc_qr_delay #(.WIDTH(4), .DEPTH(5)) u_product_row (
        .clk(clk), .rst(rst), .in(operand_row), .out(product_row));

    // ACCUMULATE
    reg signed [61:0] acc_i;
    reg signed [61:0] acc_q;

    wire signed [61:0] product_i = {{4{mul_p_i[57]}}, mul_p_i};
    wire signed [61:0] product_q = {{4{mul_p_q[57]}}, mul_p_q};

    // The right-hand side enters negated on top of the numerator's rounding constant, so that
    // one subtractor serves every step and the numerator needs no rounding adder.
    wire signed [61:0] base_i = (product_kind == KIND_RIGHT) ? 62'sd131072 : acc_i;
    wire signed [61:0] base_q = (product_kind == KIND_RIGHT) ? 62'sd131072 : acc_q;

    always @(posedge clk)
        if (product_kind == KIND_RIGHT || product_kind == KIND_TERM) begin
            acc_i <= base_i - product_i;
            acc_q <= base_q - product_q;
        end

    // NUMERATOR
    function [34:0] round_numerator;
        input [61:0] value;
        reg   [43:0] shifted;
        begin
            shifted = value[61:18];
            if (shifted[43] == 1'b0 && shifted[42:34] != 9'h000)
                round_numerator = {1'b0, {34{1'b1}}};
            else if (shifted[43] == 1'b1 && shifted[42:34] != 9'h1FF)
                round_numerator = {1'b1, 34'd0};
            else
                round_numerator = shifted[34:0];
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            numerate <= 1'b0;
            scale <= 1'b0;
        end else begin
            numerate <= product_last;
            scale <= numerate;
        end
        if (product_last)
            scale_row <= product_row;
        if (numerate) begin
            numerator_i <= round_numerator(acc_i);
            numerator_q <= round_numerator(acc_q);
        end
    end

    // SCALE BY 1/R_ii
    // The product is shifted to one bit above the result first, so that rounding needs only a
    // short increment: (p + 2^(d-1)) >> d equals ((p >> (d-1)) + 1) >> 1.
    function [23:0] scale_coefficient;
        input [55:0] product;
        input [4:0]  shift;
        reg signed [55:0] near;
        reg signed [26:0] rounded;
        begin
            near = $signed(product) >>> (5'd31 - shift);
            rounded = {near[25], near[25:0]} + 27'd1;
            if (near[55:25] != {31{near[55]}})
                scale_coefficient = near[55] ? 24'h800000 : 24'h7FFFFF;
            else if (rounded[26:24] != {3{rounded[26]}})
                scale_coefficient = rounded[26] ? 24'h800000 : 24'h7FFFFF;
            else
                scale_coefficient = rounded[24:1];
        end
    endfunction

    wire [23:0] solved_i = scale_coefficient(mul_p_i[55:0], recip[24:20]);
    wire [23:0] solved_q = scale_coefficient(mul_p_q[55:0], recip[24:20]);

    always @(posedge clk)
        if (product_kind == KIND_SCALE) begin
            internal_i[product_row] <= solved_i;
            internal_q[product_row] <= solved_q;
        end

    // OUTPUT
    // The set and its index hold until the next start, because the store takes them only when
    // the sequencer ends the capture as DONE, two or more edges after set_valid.
    function [15:0] round_output;
        input [23:0] value;
        reg   [24:0] rounded;
        begin
            rounded = {value[23], value} + 25'd8;
            if (rounded[24] == 1'b0 && rounded[23:19] != 5'd0)
                round_output = 16'h7FFF;
            else if (rounded[24] == 1'b1 && rounded[23:19] != 5'h1F)
                round_output = 16'h8000;
            else
                round_output = rounded[19:4];
        end
    endfunction

    reg [23:0] output_i;
    reg [23:0] output_q;

    integer coef_index;

    always @(posedge clk) begin
        if (rst)
            output_write <= 1'b0;
        else
            output_write <= (product_kind == KIND_SCALE);
        output_row <= product_row;
        output_i <= solved_i;
        output_q <= solved_q;
        for (coef_index = 0; coef_index < 12; coef_index = coef_index + 1)
            if (output_write && output_row == coef_index)
                coef[32*coef_index +: 32] <= {round_output(output_q), round_output(output_i)};
    end

    always @(posedge clk) begin
        if (rst) begin
            set_valid <= 1'b0;
            refused <= 1'b0;
            done <= 1'b0;
        end else begin
            set_valid <= finish && !refuse;
            refused <= finish && refuse;
            done <= finish;
        end
    end

endmodule
