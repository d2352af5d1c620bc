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

    always @(posedge clk) begin
        r_2 <= r_shifted[31:12];
        a_i_2 <= a_i_shifted[31:12];
        a_q_2 <= a_q_shifted[31:12];
        shift_2 <= leading;
        zero_2 <= (mask == 32'd0);
    end

    // SQUARES
    wire [39:0] r_square;
    wire [39:0] a_i_square;
    wire [39:0] a_q_square;

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20)) u_r_square (.clk(clk), .a(r_2), .b(r_2), .product(r_square));
    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20)) u_a_i_square (.clk(clk), .a(a_i_2), .b(a_i_2), .product(a_i_square));
    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20)) u_a_q_square (.clk(clk), .a(a_q_2), .b(a_q_2), .product(a_q_square));

    // POWER
    reg [39:0] power_5;

    always @(posedge clk)
        power_5 <= r_square + a_i_square + a_q_square;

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

    wire        high_5 = |power_5[39:38];
    wire [19:0] m_5 = high_5 ? power_5[39:20] : power_5[37:18];

    reg [19:0] m_6;
    reg        high_6;
    reg [19:0] base_6;
    reg [13:0] step_6;
    reg [7:0]  fraction_6;

    always @(posedge clk) begin
        m_6 <= m_5;
        high_6 <= high_5;
        {base_6, step_6} <= table_entry(m_5[19:14]);
        fraction_6 <= m_5[13:6];
    end

    // INTERPOLATE
    wire [21:0] slope;

    atc_qr_mult #(.A_WIDTH(14), .B_WIDTH(8), .A_SIGNED(0), .B_SIGNED(0)) u_slope (
        .clk(clk), .a(step_6), .b(fraction_6), .product(slope));

    wire [19:0] base_8;

    atc_qr_delay #(.WIDTH(20), .DEPTH(2)) u_base_8 (.clk(clk), .rst(rst), .in(base_6), .out(base_8));

    reg [19:0] y0_9;

    always @(posedge clk)
        y0_9 <= base_8 - slope[21:8];

    // NEWTON STEP
    wire [39:0] y0_square;

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20), .A_SIGNED(0), .B_SIGNED(0)) u_y0_square (
        .clk(clk), .a(y0_9), .b(y0_9), .product(y0_square));

    wire [19:0] m_11;

    atc_qr_delay #(.WIDTH(20), .DEPTH(5)) u_m_11 (.clk(clk), .rst(rst), .in(m_6), .out(m_11));

    wire [40:0] error_product;

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(21), .A_SIGNED(0), .B_SIGNED(0)) u_error (
        .clk(clk), .a(m_11), .b(y0_square[38:18]), .product(error_product));

    reg [19:0] correction_14;

    always @(posedge clk)
        correction_14 <= 20'd786432 - error_product[39:20];

    wire [19:0] y0_14;

    atc_qr_delay #(.WIDTH(20), .DEPTH(5)) u_y0_14 (.clk(clk), .rst(rst), .in(y0_9), .out(y0_14));

    wire [39:0] y1_product;

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20), .A_SIGNED(0), .B_SIGNED(0)) u_y1 (
        .clk(clk), .a(y0_14), .b(correction_14), .product(y1_product));

    wire [19:0] y1 = y1_product[38:19];

    // ANGLE
    wire [59:0] normal_16;

    atc_qr_delay #(.WIDTH(60), .DEPTH(14)) u_normal_16 (.clk(clk), .rst(rst), .in({r_2, a_q_2, a_i_2}), .out(normal_16));

    wire [39:0] c_product;
    wire [39:0] s_q_product;
    wire [39:0] s_i_product;

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20), .B_SIGNED(0)) u_c (
        .clk(clk), .a(normal_16[59:40]), .b(y1), .product(c_product));
    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20), .B_SIGNED(0)) u_s_q (
        .clk(clk), .a(normal_16[39:20]), .b(y1), .product(s_q_product));
    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(20), .B_SIGNED(0)) u_s_i (
        .clk(clk), .a(normal_16[19:0]), .b(y1), .product(s_i_product));

    wire [19:0] y1_18;
    wire [5:0]  shift_18;
    wire        high_18;
    wire [3:0]  level_18;
    wire        valid_18;

    atc_qr_delay #(.WIDTH(20), .DEPTH(2)) u_y1_18 (.clk(clk), .rst(rst), .in(y1), .out(y1_18));
    atc_qr_delay #(.WIDTH(6), .DEPTH(16)) u_shift_18 (.clk(clk), .rst(rst), .in({zero_2, shift_2}), .out(shift_18));
    atc_qr_delay #(.WIDTH(1), .DEPTH(12)) u_high_18 (.clk(clk), .rst(rst), .in(high_6), .out(high_18));
    atc_qr_delay #(.WIDTH(4), .DEPTH(17)) u_level_18 (.clk(clk), .rst(rst), .in(level_1), .out(level_18));
    atc_qr_delay #(.WIDTH(1), .DEPTH(17), .CLEAR(1)) u_valid_18 (.clk(clk), .rst(rst), .in(valid_1), .out(valid_18));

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

    wire zero_18 = shift_18[5];

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= valid_18;
        out_level <= level_18;
        out_c <= zero_18 ? 18'd65536 : round_angle(c_product, high_18);
        out_s_i <= zero_18 ? 18'd0 : round_angle(s_i_product, high_18);
        out_s_q <= zero_18 ? 18'd0 : round_angle(s_q_product, high_18);
        out_mantissa <= zero_18 ? 20'd0 : y1_18;
        out_shift <= zero_18 ? 5'd0 : 5'd1 + shift_18[4:0] - {4'd0, high_18};
    end

endmodule
