export DESIGN_NAME     = cootehill_atc
export DESIGN_NICKNAME = cootehill_atc
export PLATFORM        = asap7

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export FLOW_DIR

# INPUTS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE      = $(FLOW_DIR)/synth.sdc
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc

# MACROS
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
MACRO_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The kit has no layout for fakeregfile and fakeram7, so the GDS merge leaves them as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Placement and repair see both corners, the macros' typical
# views standing in at each.
export CORNER        = WC
export CORNERS       = WC BC
export WC_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export BC_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The first Vt named gives the flops, ties and taps.
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export ADDER_MAP_FILE          =
# Registers keep their RTL names and places so that the final netlist can be paired with the
# RTL register by register. FSM recoding renumbers state registers, and a register merged into
# an inferred memory's read port comes back after the address logic under a new name.
export SYNTH_ARGS              = -noabc -nofsm -nordff
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export POST_SYNTH_TCL          = $(FLOW_DIR)/scan_replace.tcl
export SYNTH_HIERARCHICAL     ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0

# FLOORPLAN
# Core 101.736 x 508.68 um (1:5) inside a 1.08 um margin, sized from the third placement
# (27,430 um2 of cells, taps and macros) for 53% utilization.
# The outline is frozen with the RTL.
export DIE_AREA  = 0 0 103.896 510.84
export CORE_AREA = 1.08 1.08 102.816 509.76

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY        ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# CLOCK TREE
# The tree uses SLVT buffers only, because insertion is the binding clock target. Hold is
# repaired 15 ps past zero at both corners, for what extraction and flat timing add.
# CTS_REPAIR lists the repairs after the tree (setup, hold, or none).
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Two levels of sink clusters under a tree of BUFx16f cut the core mean from 496 to 457 ps at SS
# against the stock settings (cts-02).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
	-sink_clustering_size 30 -sink_clustering_max_diameter 50 -sink_clustering_levels 2 \
	-tree_buf BUFx16f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL -distance_between_buffers 100
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN     ?= 15
export SETUP_SLACK_MARGIN    ?= 20
# Setup repair after the tree took 37 minutes for 1,053 endpoints on the first pass (cts-03), so
# it is bounded at 400 moves, where the worst paths had stopped improving. Its 20 ps of setup
# margin covers the routed block's extracted setup, 28 ps below the tree's estimate in signoff-05.
export CTS_REPAIR            ?= setup hold
export CTS_SETUP_ITERATIONS  ?= 400
export CTS_TRUNK             ?= 1
# Leaf centring at the tree (cts-14, cts-15): the leaf buffers that lie more than 15 um from the
# median of their registers move there before the tree's repairs, so the routed fb tree is the one
# that timing repair saw (in signoff-08 the ECO's first round moved eight fb leaves up to 91 um,
# after its hold repair had timed them where they were). Input hold padding at the tree and a
# 26 ps first step in the shift balance were judged only at global route (cts-14) and stay off.
export CTS_LEAF_CENTRING     ?= 1
export CTS_INPUT_HOLD_PAD    ?= 0
export CTS_BALANCE_STEP_PS   ?= 20

# ROUTING
# Signals stay on M1 to M7, because M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
# The ECO routes every wire again on the stored guides, so the flow's own detailed route only
# gives it wires to extract. It stops after two passes (iterations 0 and 1), which lay every net
# and leave a few thousand violations; the later passes change wires only locally.
export DETAILED_ROUTE_END_ITERATION ?= 1

# The repair after global routing would spend its passes on the output ports, which miss by the
# clock insertion. Timing is repaired after the tree and again by the ECO on the routed block.
export SKIP_INCREMENTAL_REPAIR ?= 1

# ECO
# Each setup move on the routed block takes seconds, so the ECO's setup repair is bounded.
export ECO_SETUP_ITERATIONS ?= 400
# Leaves whose clock pins see more slew than this at either corner have their buffer centred
# on their registers (sign-off's limit is 60 ps at TT).
export ECO_LEAF_SLEW_PS ?= 50
# The ECO's slew repair works this many percent below the library's 320 ps.
export ECO_SLEW_MARGIN ?= 10
# The ECO's detailed route lays every wire again on the stored guides (eco-02: kept wires made the
# incremental route stop on DRT-1231).
export ECO_REROUTE_ALL ?= 1
# Kept cells that the ECO moves two sites, because its detailed routing found no access point on
# one of their pins (DRT-1231) in earlier runs. Comma separated, with the database's escapes.
export ECO_ACCESS_MOVES ?= u_qr.units\[0\].u_unit.store\[20\]\[17\]$$_DFF_P_

# The port windows swap the cells of a data-input path to SLVT when its setup slack at SS is under
# ECO_PORT_SETUP_MARGIN, or when it misses hold and its branch has less setup slack than
# ECO_PORT_SETUP_ROOM (ps). The setup margin also guards their hold repair, whose new nets have
# no parasitics in the session.
export ECO_PORT_SETUP_MARGIN ?= 20
export ECO_PORT_SETUP_ROOM ?= 150
# The trim round takes delay cells out of data-input paths under ECO_TRIM_SETUP_PS of setup at SS
# where every path through the cell keeps ECO_TRIM_HOLD_PS of hold at FF (ps), so that the window
# paths sit inside both limits ahead of the reroute. The hold floor is the ECO's 5 ps margin plus
# 5 ps for the reroute, which moved the tc_ready paths' hold by +6 ps in signoff-07.
export ECO_TRIM_SETUP_PS ?= 20
export ECO_TRIM_HOLD_PS ?= 10
export ECO_TRIM_PASSES ?= 4
# The useful-skew step (flow/eco_skew.tcl) delays the clock of a register under ECO_SKEW_SETUP_PS
# of setup slack by one BUFx2 a pass, where its inputs' hold and its output's setup keep
# ECO_SKEW_DELAY_PS of slack beyond the margins. The 5 ps cover part of what the reroute moves.
export ECO_SKEW_SETUP_PS ?= 5
export ECO_SKEW_DELAY_PS ?= 25
export ECO_SKEW_PASSES   ?= 2
export ECO_SKEW_MAX_BUFFERS ?= 16
# A buffer stays only where its registers keep under ECO_SKEW_INSERTION_PS of insertion at SS in
# func and shift, 8 ps inside the clock report's 350 ps, because the routed block read them up to
# 6.5 ps later than the session did (signoff-10). The session's arrivals carry the constraints'
# late derate (ECO_SKEW_LATE_DERATE), which the report leaves out.
export ECO_SKEW_INSERTION_PS ?= 342
export ECO_SKEW_LATE_DERATE ?= 1.05
# Scan-input hold in the functional timing, for the fb registers' later scan_clk in shift (18 ps
# at FF) and the hold margin.
export ECO_SCAN_HOLD_MARGIN ?= 28

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# The stock metrics report is skipped, because its path search can stall behind the clock
# controllers' muxes. Each stage writes its own figures instead (figures_*.txt).
export SKIP_REPORT_METRICS ?= 1
