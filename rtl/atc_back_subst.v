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

    // READ SEQUENCE
    // Each row reads column 12 first and the diagonal last, and the next row starts only when
    // the coefficient of this row is in the file, because its last term needs it.
    reg        waiting;
    reg [3:0]  wait_count;
    reg        finishing;
    reg [1:0]  issue_kind;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            rd_enable <= 1'b0;
            waiting <= 1'b0;
            finishing <= 1'b0;
            issue_kind <= KIND_NONE;
        end else begin
            rd_enable <= 1'b0;
            issue_kind <= KIND_NONE;
            if (start && !busy) begin
                busy <= 1'b1;
                rd_enable <= 1'b1;
                rd_row <= 4'd11;
                rd_col <= 4'd12;
                issue_kind <= KIND_RIGHT;
                set_index <= start_set;
            end else if (busy && !waiting && !finishing && rd_enable) begin
                if (rd_col == rd_row) begin
                    waiting <= 1'b1;
                    wait_count <= 4'd0;
                end else begin
                    rd_enable <= 1'b1;
                    rd_col <= rd_col - 4'd1;
                    issue_kind <= (rd_col - 4'd1 == rd_row) ? KIND_DIAG : KIND_TERM;
                end
            end else if (waiting) begin
                wait_count <= wait_count + 4'd1;
                if (wait_count == 4'd5) begin
                    waiting <= 1'b0;
                    if (rd_row == 4'd0) begin
                        finishing <= 1'b1;
                        wait_count <= 4'd0;
                    end else begin
                        rd_enable <= 1'b1;
                        rd_row <= rd_row - 4'd1;
                        rd_col <= 4'd12;
                        issue_kind <= KIND_RIGHT;
                    end
                end
            end else if (finishing) begin
                wait_count <= wait_count + 4'd1;
                if (wait_count == 4'd3) begin
                    finishing <= 1'b0;
                    busy <= 1'b0;
                end
            end
        end
    end

    wire [1:0] arrive_kind;
    wire [3:0] arrive_col;
    wire [3:0] arrive_row;

    atc_qr_delay #(.WIDTH(2), .DEPTH(2), .CLEAR(1)) u_arrive_kind (.clk(clk), .rst(rst), .in(issue_kind), .out(arrive_kind));
    atc_qr_delay #(.WIDTH(8), .DEPTH(2)) u_arrive_place (.clk(clk), .rst(rst), .in({rd_row, rd_col}), .out({arrive_row, arrive_col}));

    // NUMERATOR
    function [35:0] round_numerator;
        input [61:0] value;
        reg   [61:0] rounded;
        reg   [43:0] shifted;
        begin
            rounded = value + 62'd131072;
            shifted = rounded[61:18];
            if (shifted[43] == 1'b0 && shifted[42:35] != 8'h00)
                round_numerator = {1'b0, {35{1'b1}}};
            else if (shifted[43] == 1'b1 && shifted[42:35] != 8'hFF)
                round_numerator = {1'b1, 35'd0};
            else
                round_numerator = shifted[35:0];
        end
    endfunction

    // OPERANDS
    wire [1:0]        product_kind;
    reg signed [61:0] acc_i;
    reg signed [61:0] acc_q;
    reg signed [23:0] internal_i [0:11];
    reg signed [23:0] internal_q [0:11];
    reg signed [35:0] entry_i;            // numerator I in the scale slot
    reg signed [35:0] entry_q;            // numerator Q in the scale slot
    reg signed [32:0] entry_sum;
    reg signed [23:0] known_i;
    reg signed [24:0] known_difference;   // c_q - c_i, or 1/R_ii in the scale slot
    reg signed [24:0] known_sum;          // c_i + c_q, or 1/R_ii in the scale slot
    reg        [24:0] recip;              // {shift, mantissa[25:6]}, the low mantissa bits are zero
    reg               refuse;
    reg        [3:0]  row_2;

    // The scale by 1/R_ii borrows two of the product multipliers. Its slot follows the diagonal
    // read by three cycles, while the next row's reads are still held back.
    wire scale_slot = (product_kind == KIND_DIAG);

    always @(posedge clk) begin
        if (scale_slot) begin
            entry_i <= round_numerator(acc_i);
            entry_q <= round_numerator(acc_q);
            known_difference <= {5'd0, recip[19:0]};
            known_sum <= {5'd0, recip[19:0]};
        end else begin
            entry_i <= $signed(rd_data[31:0]);
            entry_q <= $signed(rd_data[63:32]);
            known_difference <= internal_q[arrive_col] - internal_i[arrive_col];
            known_sum <= internal_i[arrive_col] + internal_q[arrive_col];
        end
        entry_sum <= $signed(rd_data[31:0]) + $signed(rd_data[63:32]);
        known_i <= internal_i[arrive_col];
        if (arrive_kind == KIND_DIAG) begin
            recip <= rd_recip[30:6];
            row_2 <= arrive_row;
        end
    end

    always @(posedge clk) begin
        if (start && !busy)
            refuse <= 1'b0;
        else if (arrive_kind == KIND_DIAG && rd_data[31:0] < diag_floor)
            refuse <= 1'b1;
    end

    // PRODUCTS
    // R c with three real products: c_i (r_i + r_q), r_i (c_q - c_i) and r_q (c_i + c_q).
    wire signed [56:0] known_entry_sum;
    wire signed [60:0] entry_i_difference;
    wire signed [60:0] entry_q_sum;

    atc_qr_mult #(.A_WIDTH(33), .B_WIDTH(24)) u_known_entry_sum (.clk(clk), .a(entry_sum), .b(known_i), .product(known_entry_sum));
    atc_qr_mult #(.A_WIDTH(36), .B_WIDTH(25)) u_entry_i_difference (.clk(clk), .a(entry_i), .b(known_difference), .product(entry_i_difference));
    atc_qr_mult #(.A_WIDTH(36), .B_WIDTH(25)) u_entry_q_sum (.clk(clk), .a(entry_q), .b(known_sum), .product(entry_q_sum));

    wire [63:0] right_side;

    atc_qr_delay #(.WIDTH(2), .DEPTH(3), .CLEAR(1)) u_product_kind (.clk(clk), .rst(rst), .in(arrive_kind), .out(product_kind));
    atc_qr_delay #(.WIDTH(64), .DEPTH(2)) u_right_side (.clk(clk), .rst(rst), .in({entry_q[31:0], entry_i[31:0]}), .out(right_side));

    // ACCUMULATE

    wire signed [61:0] right_i = {{12{right_side[31]}}, right_side[31:0], 18'd0};
    wire signed [61:0] right_q = {{12{right_side[63]}}, right_side[63:32], 18'd0};

    always @(posedge clk) begin
        if (product_kind == KIND_RIGHT) begin
            acc_i <= right_i;
            acc_q <= right_q;
        end else if (product_kind == KIND_TERM) begin
            acc_i <= acc_i - (known_entry_sum - entry_q_sum);
            acc_q <= acc_q - (known_entry_sum + entry_i_difference);
        end
    end

    // SCALE BY 1/R_ii
    wire signed [55:0] scaled_i = entry_i_difference[55:0];
    wire signed [55:0] scaled_q = entry_q_sum[55:0];

    wire [1:0] scaled_kind;
    wire [4:0] scaled_shift;
    wire [3:0] scaled_row;

    atc_qr_delay #(.WIDTH(2), .DEPTH(3), .CLEAR(1)) u_scaled_kind (.clk(clk), .rst(rst), .in(product_kind), .out(scaled_kind));
    atc_qr_delay #(.WIDTH(9), .DEPTH(3)) u_scaled_row (.clk(clk), .rst(rst), .in({recip[24:20], row_2}), .out({scaled_shift, scaled_row}));

    function [23:0] scale_coefficient;
        input [55:0] product;
        input [4:0]  shift;
        reg   [5:0]  drop;
        reg signed [56:0] rounded;
        reg signed [56:0] shifted;
        begin
            drop = 6'd32 - {1'b0, shift};
            rounded = {product[55], product} + (57'd1 << (drop - 6'd1));
            shifted = rounded >>> drop;
            if (shifted[56] == 1'b0 && shifted[55:23] != 33'd0)
                scale_coefficient = 24'h7FFFFF;
            else if (shifted[56] == 1'b1 && shifted[55:23] != {33{1'b1}})
                scale_coefficient = 24'h800000;
            else
                scale_coefficient = shifted[23:0];
        end
    endfunction

    wire [23:0] solved_i = scale_coefficient(scaled_i, scaled_shift);
    wire [23:0] solved_q = scale_coefficient(scaled_q, scaled_shift);

    always @(posedge clk)
        if (scaled_kind == KIND_DIAG) begin
            internal_i[scaled_row] <= solved_i;
            internal_q[scaled_row] <= solved_q;
        end

    // OUTPUT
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

    reg       output_write;
    reg [3:0] output_row;
    reg [23:0] output_i;
    reg [23:0] output_q;

    always @(posedge clk) begin
        if (rst)
            output_write <= 1'b0;
        else
            output_write <= (scaled_kind == KIND_DIAG);
        output_row <= scaled_row;
        output_i <= solved_i;
        output_q <= solved_q;
        if (output_write)
            coef[32*output_row +: 32] <= {round_output(output_q), round_output(output_i)};
    end

    always @(posedge clk) begin
        if (rst) begin
            set_valid <= 1'b0;
            refused <= 1'b0;
            done <= 1'b0;
        end else begin
            set_valid <= finishing && wait_count == 4'd3 && !refuse;
            refused <= finishing && wait_count == 4'd3 && refuse;
            done <= finishing && wait_count == 4'd3;
        end
    end

endmodule
