# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then M5 and M6 straps over cells and macros alike, M7 straps, and the
# M8/M9 mesh whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so their straps stand at a 10 um pitch. At 20 um the drop peaked
# at 3.08% at both R-matrix macros in signoff-05: each feed point drove about 5.4 mA down 7.5 um
# of M9 to the nearest M8 strap, and the macros at the core edges lie 8 to 12 um from any M9
# strap of their rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays break the via spacing rule (V6.S.1-2-3), and the default V8 arrays
# break the GDS wire check, so both get wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 stripes. The M5 straps above reach them through V4, and the
# halo keeps the cell rails clear of the macro edges. The core grid's M5 straps alone crossed an
# 8.36 um register file once or twice per rail, and the static drop peaked at the odd R-matrix
# macro (signoff-02). Extra M5 straps at a 2.16 um pitch over each macro cut the drop at its
# pins by a fifth in an OpenROAD PSM probe of the placed block (0.547% to 0.439%, against
# 0.417% at a 1.08 um pitch, which would block twice the M5 tracks over the macros).
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
