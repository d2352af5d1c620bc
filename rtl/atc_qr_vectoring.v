// Rotation angle pipeline: c and s from a diagonal entry and the element it absorbs.
module atc_qr_vectoring (
    input             clk,
    input             rst,

    input             load_valid,
    input  [3:0]      load_level,
    input             load_first,   // R is still zero for this row
    input             load_recip,   // a = 0, only the reciprocal is wanted
    input  [63:0]     load_element,

    output [3:0]      diag_level,
    input  [31:0]     diag_value,

    output            out_valid,
    output     [3:0]  out_level,
    output     [17:0] out_c,
    output     [17:0] out_s_i,
    output     [17:0] out_s_q,
    output     [25:0] out_mantissa,
    output     [4:0]  out_shift
);

    // LOAD
    reg        valid_0;
    reg [3:0]  level_0;
    reg        first_0;
    reg [63:0] element_0;

    always @(posedge clk) begin
        if (rst)
            valid_0 <= 1'b0;
        else
            valid_0 <= load_valid;
        level_0 <= load_level;
        first_0 <= load_first;
        element_0 <= load_recip ? 64'd0 : load_element;
    end

    assign diag_level = level_0;

    // OPERANDS
    reg signed [31:0] r_1;
    reg signed [31:0] a_i_1;
    reg signed [31:0] a_q_1;

    always @(posedge clk) begin
        r_1 <= first_0 ? 32'sd0 : diag_value;
        a_i_1 <= element_0[31:0];
        a_q_1 <= element_0[63:32];
    end

    wire [3:0] level_1;
    wire       valid_1;

    atc_qr_delay #(.WIDTH(4), .DEPTH(1)) u_level_1 (.clk(clk), .rst(rst), .in(level_0), .out(level_1));
    atc_qr_delay #(.WIDTH(1), .DEPTH(1), .CLEAR(1)) u_valid_1 (.clk(clk), .rst(rst), .in(valid_0), .out(valid_1));

    // SQUARES
    wire [63:0] r_square;
    wire [63:0] a_i_square;
    wire [63:0] a_q_square;

    atc_qr_mult #(.A_WIDTH(32), .B_WIDTH(32)) u_r_square (.clk(clk), .a(r_1), .b(r_1), .product(r_square));
    atc_qr_mult #(.A_WIDTH(32), .B_WIDTH(32)) u_a_i_square (.clk(clk), .a(a_i_1), .b(a_i_1), .product(a_i_square));
    atc_qr_mult #(.A_WIDTH(32), .B_WIDTH(32)) u_a_q_square (.clk(clk), .a(a_q_1), .b(a_q_1), .product(a_q_square));

    wire [95:0] operands_3;

    atc_qr_delay #(.WIDTH(96), .DEPTH(2)) u_operands_3 (.clk(clk), .rst(rst), .in({r_1, a_q_1, a_i_1}), .out(operands_3));

    // POWER
    reg [63:0] power_4;
    reg [95:0] operands_4;

    always @(posedge clk) begin
        power_4 <= r_square + a_i_square + a_q_square;
        operands_4 <= operands_3;
    end

    // NORMALIZE SHIFT
    reg [6:0] zeros;

    integer bit_index;

    always @* begin
        zeros = 7'd64;
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
            if (power_4[bit_index])
                zeros = 7'd63 - bit_index[6:0];
    end

    reg [4:0]  shift_5;
    reg        zero_5;
    reg [63:0] power_5;
    reg [95:0] operands_5;

    always @(posedge clk) begin
        shift_5 <= zeros[5:1];
        zero_5 <= (power_4 == 64'd0);
        power_5 <= power_4;
        operands_5 <= operands_4;
    end

    // NORMALIZE
    wire signed [63:0] r_wide = {{32{operands_5[95]}}, operands_5[95:64]};
    wire signed [63:0] a_q_wide = {{32{operands_5[63]}}, operands_5[63:32]};
    wire signed [63:0] a_i_wide = {{32{operands_5[31]}}, operands_5[31:0]};
    wire signed [63:0] r_shifted = r_wide <<< shift_5;
    wire signed [63:0] a_q_shifted = a_q_wide <<< shift_5;
    wire signed [63:0] a_i_shifted = a_i_wide <<< shift_5;
    wire [63:0] power_shifted = power_5 << {shift_5, 1'b0};

    reg [25:0] m_6;
    reg [74:0] normal_6;   // {r, a_q, a_i} Q1.24

    always @(posedge clk) begin
        m_6 <= power_shifted[63:38];
        normal_6 <= {r_shifted[32:8], a_q_shifted[32:8], a_i_shifted[32:8]};
    end

    wire [4:0] shift_6;
    wire       zero_6;

    atc_qr_delay #(.WIDTH(6), .DEPTH(1)) u_shift_6 (.clk(clk), .rst(rst), .in({zero_5, shift_5}), .out({zero_6, shift_6}));

    // TABLE
    function [45:0] table_entry;
        input [5:0] index;
        begin
            case (index)
            6'd16: table_entry = {26'd33554432, 20'd1001851};
            6'd17: table_entry = {26'd32552581, 20'd917159};
            6'd18: table_entry = {26'd31635422, 20'd843763};
            6'd19: table_entry = {26'd30791659, 20'd779663};
            6'd20: table_entry = {26'd30011996, 20'd723287};
            6'd21: table_entry = {26'd29288709, 20'd673393};
            6'd22: table_entry = {26'd28615316, 20'd628985};
            6'd23: table_entry = {26'd27986331, 20'd589252};
            6'd24: table_entry = {26'd27397079, 20'd553533};
            6'd25: table_entry = {26'd26843546, 20'd521284};
            6'd26: table_entry = {26'd26322262, 20'd492048};
            6'd27: table_entry = {26'd25830214, 20'd465448};
            6'd28: table_entry = {26'd25364766, 20'd441160};
            6'd29: table_entry = {26'd24923606, 20'd418914};
            6'd30: table_entry = {26'd24504692, 20'd398476};
            6'd31: table_entry = {26'd24106216, 20'd379650};
            6'd32: table_entry = {26'd23726566, 20'd362259};
            6'd33: table_entry = {26'd23364307, 20'd346157};
            6'd34: table_entry = {26'd23018150, 20'd331213};
            6'd35: table_entry = {26'd22686937, 20'd317316};
            6'd36: table_entry = {26'd22369621, 20'd304362};
            6'd37: table_entry = {26'd22065259, 20'd292268};
            6'd38: table_entry = {26'd21772991, 20'd280954};
            6'd39: table_entry = {26'd21492037, 20'd270351};
            6'd40: table_entry = {26'd21221686, 20'd260399};
            6'd41: table_entry = {26'd20961287, 20'd251042};
            6'd42: table_entry = {26'd20710245, 20'd242233};
            6'd43: table_entry = {26'd20468012, 20'd233928};
            6'd44: table_entry = {26'd20234084, 20'd226086};
            6'd45: table_entry = {26'd20007998, 20'd218674};
            6'd46: table_entry = {26'd19789324, 20'd211656};
            6'd47: table_entry = {26'd19577668, 20'd205008};
            6'd48: table_entry = {26'd19372660, 20'd198699};
            6'd49: table_entry = {26'd19173961, 20'd192708};
            6'd50: table_entry = {26'd18981253, 20'd187012};
            6'd51: table_entry = {26'd18794241, 20'd181591};
            6'd52: table_entry = {26'd18612650, 20'd176427};
            6'd53: table_entry = {26'd18436223, 20'd171504};
            6'd54: table_entry = {26'd18264719, 20'd166804};
            6'd55: table_entry = {26'd18097915, 20'd162317};
            6'd56: table_entry = {26'd17935598, 20'd158026};
            6'd57: table_entry = {26'd17777572, 20'd153921};
            6'd58: table_entry = {26'd17623651, 20'd149991};
            6'd59: table_entry = {26'd17473660, 20'd146226};
            6'd60: table_entry = {26'd17327434, 20'd142615};
            6'd61: table_entry = {26'd17184819, 20'd139150};
            6'd62: table_entry = {26'd17045669, 20'd135825};
            6'd63: table_entry = {26'd16909844, 20'd132628};
            default: table_entry = 46'd0;
            endcase
        end
    endfunction

    reg [25:0] base_7;
    reg [19:0] step_7;
    reg [11:0] fraction_7;

    always @(posedge clk) begin
        {base_7, step_7} <= table_entry(m_6[25:20]);
        fraction_7 <= m_6[19:8];
    end

    // INTERPOLATE
    wire [31:0] slope;

    atc_qr_mult #(.A_WIDTH(20), .B_WIDTH(12), .A_SIGNED(0), .B_SIGNED(0)) u_slope (
        .clk(clk), .a(step_7), .b(fraction_7), .product(slope));

    wire [25:0] base_9;

    atc_qr_delay #(.WIDTH(26), .DEPTH(2)) u_base_9 (.clk(clk), .rst(rst), .in(base_7), .out(base_9));

    reg [25:0] y0_10;

    always @(posedge clk)
        y0_10 <= base_9 - slope[31:12];

    // NEWTON STEP
    wire [51:0] y0_square;

    atc_qr_mult #(.A_WIDTH(26), .B_WIDTH(26), .A_SIGNED(0), .B_SIGNED(0)) u_y0_square (
        .clk(clk), .a(y0_10), .b(y0_10), .product(y0_square));

    wire [25:0] m_12;

    atc_qr_delay #(.WIDTH(26), .DEPTH(6)) u_m_12 (.clk(clk), .rst(rst), .in(m_6), .out(m_12));

    wire [53:0] error_product;

    atc_qr_mult #(.A_WIDTH(26), .B_WIDTH(28), .A_SIGNED(0), .B_SIGNED(0)) u_error (
        .clk(clk), .a(m_12), .b(y0_square[51:24]), .product(error_product));

    reg [25:0] correction_15;

    always @(posedge clk)
        correction_15 <= 26'd50331648 - error_product[51:26];

    wire [25:0] y0_15;

    atc_qr_delay #(.WIDTH(26), .DEPTH(5)) u_y0_15 (.clk(clk), .rst(rst), .in(y0_10), .out(y0_15));

    wire [51:0] y1_product;

    atc_qr_mult #(.A_WIDTH(26), .B_WIDTH(26), .A_SIGNED(0), .B_SIGNED(0)) u_y1 (
        .clk(clk), .a(y0_15), .b(correction_15), .product(y1_product));

    wire [25:0] y1 = y1_product[50:25];

    // ANGLE
    wire [74:0] normal_17;

    atc_qr_delay #(.WIDTH(75), .DEPTH(11)) u_normal_17 (.clk(clk), .rst(rst), .in(normal_6), .out(normal_17));

    wire [50:0] c_product;
    wire [50:0] s_q_product;
    wire [50:0] s_i_product;

    atc_qr_mult #(.A_WIDTH(25), .B_WIDTH(26), .B_SIGNED(0)) u_c (
        .clk(clk), .a(normal_17[74:50]), .b(y1), .product(c_product));
    atc_qr_mult #(.A_WIDTH(25), .B_WIDTH(26), .B_SIGNED(0)) u_s_q (
        .clk(clk), .a(normal_17[49:25]), .b(y1), .product(s_q_product));
    atc_qr_mult #(.A_WIDTH(25), .B_WIDTH(26), .B_SIGNED(0)) u_s_i (
        .clk(clk), .a(normal_17[24:0]), .b(y1), .product(s_i_product));

    wire [25:0] y1_19;
    wire [5:0]  shift_19;
    wire [3:0]  level_19;
    wire        valid_19;

    atc_qr_delay #(.WIDTH(26), .DEPTH(2)) u_y1_19 (.clk(clk), .rst(rst), .in(y1), .out(y1_19));
    atc_qr_delay #(.WIDTH(6), .DEPTH(13)) u_shift_19 (.clk(clk), .rst(rst), .in({zero_6, shift_6}), .out(shift_19));
    atc_qr_delay #(.WIDTH(4), .DEPTH(18)) u_level_19 (.clk(clk), .rst(rst), .in(level_1), .out(level_19));
    atc_qr_delay #(.WIDTH(1), .DEPTH(18), .CLEAR(1)) u_valid_19 (.clk(clk), .rst(rst), .in(valid_1), .out(valid_19));

    // ROUND
    function [17:0] round_angle;
        input [50:0] product;
        reg   [51:0] rounded;
        begin
            rounded = {product[50], product} + 52'd2147483648;
            if (rounded[51] == 1'b0 && rounded[50:49] != 2'b00)
                round_angle = 18'h1FFFF;
            else if (rounded[51] == 1'b1 && rounded[50:49] != 2'b11)
                round_angle = 18'h20000;
            else
                round_angle = rounded[49:32];
        end
    endfunction

    // The angle file write at the end of this cycle is the last stage, so the outputs are not registered.
    assign out_valid = valid_19;
    assign out_level = level_19;
    assign out_c = shift_19[5] ? 18'd65536 : round_angle(c_product);
    assign out_s_i = shift_19[5] ? 18'd0 : round_angle(s_i_product);
    assign out_s_q = shift_19[5] ? 18'd0 : round_angle(s_q_product);
    assign out_mantissa = shift_19[5] ? 26'd0 : y1_19;
    assign out_shift = shift_19[5] ? 5'd0 : shift_19[4:0];

endmodule
