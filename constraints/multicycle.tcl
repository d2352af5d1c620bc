# CORE_CLK MULTICYCLE PATHS
# Back substitution: the reciprocal's shift field sets the shift of each scale result, and it is
# loaded with the diagonal at least 12 edges before any scale result is stored (15-cycle read
# steps, proven by tests/formal/back_subst_recip.sby). The scale result therefore gets two
# cycles from the reciprocal, and hold stays on the launching edge.
set recip_registers [get_cells u_back_subst.recip*]
set coefficient_registers [get_cells {u_back_subst.internal_i* u_back_subst.internal_q*}]
set_multicycle_path -setup 2 -from $recip_registers -to $coefficient_registers
set_multicycle_path -hold 1 -from $recip_registers -to $coefficient_registers
