// Formal top: the back substitution with its outputs left open, so that only the control logic stays.
module atc_back_subst_formal (
    input         clk,
    input         rst,
    input         start,
    input  [5:0]  start_set,
    input  [31:0] diag_floor,
    input  [63:0] rd_data,
    input  [30:0] rd_recip,
    input  [57:0] mul_p_i,
    input  [57:0] mul_p_q
);

    atc_back_subst dut (
        .clk(clk), .rst(rst), .start(start), .start_set(start_set), .diag_floor(diag_floor),
        .busy(), .rd_enable(), .rd_row(), .rd_col(), .rd_data(rd_data), .rd_recip(rd_recip),
        .mul_a_i(), .mul_a_q(), .mul_b_i(), .mul_b_q(), .mul_p_i(mul_p_i), .mul_p_q(mul_p_q),
        .set_valid(), .set_index(), .coef(), .refused(), .done());

endmodule
