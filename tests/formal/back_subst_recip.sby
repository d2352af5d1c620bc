[tasks]
proof
reach
too_wide

[options]
proof: mode prove
reach: mode cover
too_wide: mode bmc
depth 40

[engines]
proof: abc pdr
reach: smtbmc yices
too_wide: smtbmc yices

[script]
proof: read_slang -D RECIP_WINDOW=1 --top atc_back_subst_formal atc_qr_delay.v atc_back_subst.v atc_back_subst_recip_check.sv atc_back_subst_formal.sv
reach: read_slang -D RECIP_WINDOW=1 --top atc_back_subst_formal atc_qr_delay.v atc_back_subst.v atc_back_subst_recip_check.sv atc_back_subst_formal.sv
too_wide: read_slang -D RECIP_WINDOW=13 --top atc_back_subst_formal atc_qr_delay.v atc_back_subst.v atc_back_subst_recip_check.sv atc_back_subst_formal.sv
prep -top atc_back_subst_formal
flatten
memory_map
opt_clean

[files]
atc_back_subst_recip_check.sv
atc_back_subst_formal.sv
../../rtl/atc_back_subst.v
../../rtl/atc_qr_delay.v
