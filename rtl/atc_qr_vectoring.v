// Rotation angle pipeline: c and s from a diagonal entry and the element it absorbs.
module atc_qr_vectoring (
    input             clk,
    input             rst,

    input             load_valid,
    input  [3:0]      load_level,
    input             load_first,   // R is still zero for this row
    input             load_recip,   // a = 0, only the reciprocal is wanted
    input  [55:0]     load_element, // {a_q, a_i} Q9.18

    output [3:0]      diag_level,
    input  [31:0]     diag_value,

    output reg        out_valid,
    output reg [3:0]  out_level,
    output reg [17:0] out_c,
    output reg [17:0] out_s_i,
    output reg [17:0] out_s_q,
    output reg [19:0] out_mantissa,
    output reg [4:0]  out_shift
);

    // LOAD
    reg        valid_0;
    reg [3:0]  level_0;
    reg        first_0;
    reg [55:0] element_0;

    always @(posedge clk) begin
        if (rst)
            valid_0 <= 1'b0;
        else
            valid_0 <= load_valid;
        level_0 <= load_level;
        first_0 <= load_first;
        element_0 <= load_recip ? 56'd0 : load_element;
    end

    assign diag_level = level_0;

    // OPERANDS
    reg [31:0] r_1;
    reg [31:0] a_i_1;
    reg [31:0] a_q_1;

    always @(posedge clk) begin
        r_1 <= first_0 ? 32'd0 : diag_value;
        a_i_1 <= {element_0[27:0], 4'd0};
        a_q_1 <= {element_0[55:28], 4'd0};
    end

    wire [3:0] level_1;
    wire       valid_1;

    atc_qr_delay #(.WIDTH(4), .DEPTH(1)) u_level_1 (.clk(clk), .rst(rst), .in(level_0), .out(level_1));
    atc_qr_delay #(.WIDTH(1), .DEPTH(1), .CLEAR(1)) u_valid_1 (.clk(clk), .rst(rst), .in(valid_0), .out(valid_1));

    // COMMON SHIFT
    // One's complement magnitudes are enough to find the shift, because only the position of
    // the leading bit matters and -2^k still fits after the shift. The complement is taken
    // after the 4-bit alignment, so that a = -1 still counts as nonzero.
    wire [31:0] mask = r_1 | (a_i_1 ^ {32{a_i_1[31]}}) | (a_q_1 ^ {32{a_q_1[31]}});

    reg [4:0] leading;

    integer bit_index;

    always @* begin
        leading = 5'd30;
        for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1)
            if (mask[bit_index])
                leading = 5'd30 - bit_index[4:0];
    end

    wire [31:0] r_shifted = r_1 << leading;
    wire [31:0] a_i_shifted = a_i_1 << leading;
    wire [31:0] a_q_shifted = a_q_1 << leading;

    reg [19:0] r_2;
    reg [19:0] a_i_2;
    reg [19:0] a_q_2;
    reg [4:0]  shift_2;
    reg        zero_2;

    // Loads are at least three cycles apart (the issue schedule guarantees it), so every shared
    // multiplier below serves one angle in up to three consecutive cycles. The operand registers
    // hold until the next load for the same reason.
    always @(posedge clk)
        if (valid_1) begin
            r_2 <= r_shifted[31:12];
            a_i_2 <= a_i_shifted[31:12];
            a_q_2 <= a_q_shifted[31:12];
            shift_2 <= leading;
            zero_2 <= (mask == 32'd0);
        end

    reg [20:0] track;   // track[k]: an angle is in stage 2 + k

    always @(posedge clk) begin
        if (rst)
            track <= 21'd0;
        else
            track <= {track[19:0], valid_1};
    end

    // SQUARES
    // One multiplier squares r, a_i and a_q in turn.
    wire [19:0] square_in = track[0] ? r_2 : (track[1] ? a_i_2 : a_q_2);
    wire [39:0] square;

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20), .SQUARE(1)) u_square (.clk(clk), .a(square_in), .b(20'd0), .product(square));

    // POWER
    reg [39:0] power_partial;
    reg [39:0] power_7;

    always @(posedge clk) begin
        power_partial <= (track[2] ? 40'd0 : power_partial) + square;
        power_7 <= power_partial + square;
    end

    // TABLE
    function [33:0] table_entry;
        input [5:0] index;
        begin
            case (index)
            6'd16: table_entry = {20'd524288, 14'd15654};
            6'd17: table_entry = {20'd508634, 14'd14331};
            6'd18: table_entry = {20'd494303, 14'd13183};
            6'd19: table_entry = {20'd481120, 14'd12183};
            6'd20: table_entry = {20'd468937, 14'd11301};
            6'd21: table_entry = {20'd457636, 14'd10522};
            6'd22: table_entry = {20'd447114, 14'd9828};
            6'd23: table_entry = {20'd437286, 14'd9207};
            6'd24: table_entry = {20'd428079, 14'd8649};
            6'd25: table_entry = {20'd419430, 14'd8145};
            6'd26: table_entry = {20'd411285, 14'd7688};
            6'd27: table_entry = {20'd403597, 14'd7273};
            6'd28: table_entry = {20'd396324, 14'd6893};
            6'd29: table_entry = {20'd389431, 14'd6545};
            6'd30: table_entry = {20'd382886, 14'd6226};
            6'd31: table_entry = {20'd376660, 14'd5932};
            6'd32: table_entry = {20'd370728, 14'd5661};
            6'd33: table_entry = {20'd365067, 14'd5408};
            6'd34: table_entry = {20'd359659, 14'd5176};
            6'd35: table_entry = {20'd354483, 14'd4958};
            6'd36: table_entry = {20'd349525, 14'd4755};
            6'd37: table_entry = {20'd344770, 14'd4567};
            6'd38: table_entry = {20'd340203, 14'd4390};
            6'd39: table_entry = {20'd335813, 14'd4224};
            6'd40: table_entry = {20'd331589, 14'd4069};
            6'd41: table_entry = {20'd327520, 14'd3922};
            6'd42: table_entry = {20'd323598, 14'd3785};
            6'd43: table_entry = {20'd319813, 14'd3655};
            6'd44: table_entry = {20'd316158, 14'd3533};
            6'd45: table_entry = {20'd312625, 14'd3417};
            6'd46: table_entry = {20'd309208, 14'd3307};
            6'd47: table_entry = {20'd305901, 14'd3203};
            6'd48: table_entry = {20'd302698, 14'd3105};
            6'd49: table_entry = {20'd299593, 14'd3011};
            6'd50: table_entry = {20'd296582, 14'd2922};
            6'd51: table_entry = {20'd293660, 14'd2837};
            6'd52: table_entry = {20'd290823, 14'd2757};
            6'd53: table_entry = {20'd288066, 14'd2680};
            6'd54: table_entry = {20'd285386, 14'd2606};
            6'd55: table_entry = {20'd282780, 14'd2536};
            6'd56: table_entry = {20'd280244, 14'd2469};
            6'd57: table_entry = {20'd277775, 14'd2405};
            6'd58: table_entry = {20'd275370, 14'd2344};
            6'd59: table_entry = {20'd273026, 14'd2285};
            6'd60: table_entry = {20'd270741, 14'd2228};
            6'd61: table_entry = {20'd268513, 14'd2174};
            6'd62: table_entry = {20'd266339, 14'd2123};
            6'd63: table_entry = {20'd264216, 14'd2072};
            default: table_entry = 34'd0;
            endcase
        end
    endfunction

    wire        high_7 = |power_7[39:38];
    wire [19:0] m_7 = high_7 ? power_7[39:20] : power_7[37:18];

    reg [19:0] m_8;
    reg        high_8;
    reg [19:0] base_8;
    reg [13:0] step_8;
    reg [7:0]  fraction_8;

    always @(posedge clk) begin
        m_8 <= m_7;
        high_8 <= high_7;
        {base_8, step_8} <= table_entry(m_7[19:14]);
        fraction_8 <= m_7[13:6];
    end

    // INTERPOLATE
    wire [21:0] slope;

    atc_qr_mult #(.A_WIDTH(14), .B_WIDTH(8), .A_SIGNED(0), .B_SIGNED(0)) u_slope (
        .clk(clk), .a(step_8), .b(fraction_8), .product(slope));

    wire [19:0] base_10;

    atc_qr_delay #(.WIDTH(20), .DEPTH(2)) u_base_10 (.clk(clk), .rst(rst), .in(base_8), .out(base_10));

    reg [19:0] y0_11;

    always @(posedge clk)
        y0_11 <= base_10 - slope[21:8];

    // NEWTON STEP
    // y0^2 and m y0^2 share one multiplier, two cycles apart.
    wire [19:0] m_13;

    atc_qr_delay #(.WIDTH(20), .DEPTH(5)) u_m_13 (.clk(clk), .rst(rst), .in(m_8), .out(m_13));

    wire [40:0] newton_product;
    wire [19:0] newton_a = track[9] ? y0_11 : m_13;
    wire [20:0] newton_b = track[9] ? {1'b0, y0_11} : newton_product[38:18];

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(21), .A_SIGNED(0), .B_SIGNED(0)) u_newton (
        .clk(clk), .a(newton_a), .b(newton_b), .product(newton_product));

    reg [19:0] correction_16;

    always @(posedge clk)
        correction_16 <= 20'd786432 - newton_product[39:20];

    wire [19:0] y0_16;

    atc_qr_delay #(.WIDTH(20), .DEPTH(5)) u_y0_16 (.clk(clk), .rst(rst), .in(y0_11), .out(y0_16));

    wire [39:0] y1_product;

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20), .A_SIGNED(0), .B_SIGNED(0)) u_y1 (
        .clk(clk), .a(y0_16), .b(correction_16), .product(y1_product));

    wire [19:0] y1 = y1_product[38:19];

    // ANGLE
    // One multiplier forms c, s_i and s_q in turn, and the results are collected for one write.
    // The stage 2 operands hold for three cycles, so one delay line serves all three products.
    wire [59:0] normal_18;

    atc_qr_delay #(.WIDTH(60), .DEPTH(16)) u_normal_18 (.clk(clk), .rst(rst), .in({r_2, a_q_2, a_i_2}), .out(normal_18));

    reg [19:0] y1_19;
    reg [19:0] y1_20;
    reg [19:0] y1_21;
    reg [19:0] y1_22;

    always @(posedge clk) begin
        y1_19 <= y1;
        y1_20 <= y1_19;
        y1_21 <= y1_20;
        y1_22 <= y1_21;
    end

    wire [19:0] angle_a = track[16] ? normal_18[59:40] : (track[17] ? normal_18[19:0] : normal_18[39:20]);
    wire [19:0] angle_b = track[16] ? y1 : (track[17] ? y1_19 : y1_20);
    wire [39:0] angle_product;

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20), .B_SIGNED(0)) u_angle (
        .clk(clk), .a(angle_a), .b(angle_b), .product(angle_product));

    wire [5:0]  shift_22;
    wire        high_20;
    wire [3:0]  level_22;

    atc_qr_delay #(.WIDTH(6), .DEPTH(20)) u_shift_22 (.clk(clk), .rst(rst), .in({zero_2, shift_2}), .out(shift_22));
    atc_qr_delay #(.WIDTH(1), .DEPTH(12)) u_high_20 (.clk(clk), .rst(rst), .in(high_8), .out(high_20));
    atc_qr_delay #(.WIDTH(4), .DEPTH(21)) u_level_22 (.clk(clk), .rst(rst), .in(level_1), .out(level_22));

    // ROUND
    // c and |s| never exceed 1 by more than the rounding, so the 18-bit results need no saturation.
    function [17:0] round_angle;
        input [39:0] product;
        input        high;
        reg   [39:0] rounded;
        begin
            if (high) begin
                rounded = product + 40'd2097152;
                round_angle = rounded[39:22];
            end else begin
                rounded = product + 40'd1048576;
                round_angle = rounded[38:21];
            end
        end
    endfunction

    reg        high_21;
    reg [17:0] c_21;
    reg [17:0] s_i_22;

    always @(posedge clk) begin
        if (track[18]) begin
            high_21 <= high_20;
            c_21 <= round_angle(angle_product, high_20);
        end
        if (track[19])
            s_i_22 <= round_angle(angle_product, high_21);
    end

    wire zero_22 = shift_22[5];

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= track[20];
        out_level <= level_22;
        out_c <= zero_22 ? 18'd65536 : c_21;
        out_s_i <= zero_22 ? 18'd0 : s_i_22;
        out_s_q <= zero_22 ? 18'd0 : round_angle(angle_product, high_21);
        out_mantissa <= zero_22 ? 20'd0 : y1_22;
        out_shift <= zero_22 ? 5'd0 : 5'd1 + shift_22[4:0] - {4'd0, high_21};
    end

endmodule
