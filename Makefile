FLOW_HOME    ?= /opt/orfs/flow
# The router's and the placer's results depend on the thread count, so both are pinned: ten
# threads up to the clock tree, fourteen from global routing on, where detailed routing takes
# most of the time (it peaked at 47.7 GB there in signoff-07; see route-memory).
NUM_CORES    ?= 10
ROUTE_CORES  ?= 14
FLOW_VARIANT ?= base

DESIGN    = cootehill_atc
FLOW_WORK = $(CURDIR)/build/flow
RESULTS   = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS   = $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)
SIGNOFF   = signoff/$(DESIGN).toml

# The timing ECO works on the routed variant and writes its own, which holds the final views.
# FINAL_STAGE picks the views that sign-off and the own checks judge: the last ECO round's
# variant (eco3), an earlier round's (eco2, eco), or the routed block (final) for a look at it
# without the ECO.
ECO_VARIANT   = $(FLOW_VARIANT)_eco
ECO2_VARIANT  = $(FLOW_VARIANT)_eco2
ECO3_VARIANT  = $(FLOW_VARIANT)_eco3
FINAL_STAGE  ?= eco3
FINAL_VARIANT = $(if $(filter eco3,$(FINAL_STAGE)),$(ECO3_VARIANT),$(if $(filter eco2,$(FINAL_STAGE)),$(ECO2_VARIANT),$(if $(filter eco,$(FINAL_STAGE)),$(ECO_VARIANT),$(FLOW_VARIANT))))
FINAL         = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(FINAL_VARIANT)

# The platform sets its own don't-use list, so ours goes on the command line. DFFHQx4 has no
# scan twin, and SDF* stays out of synthesis because the scan swap is done by script.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

CHECK_FLOORPLAN = FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_init -no_splash -threads 1 \
	scripts/check_floorplan.tcl

.PHONY: all synth floorplan place cts route-memory route final eco eco2 eco3 gds image image-routed ci ci-place ci-signoff ci-early \
	check-floorplan test-check-floorplan check-shift-exceptions test-check-shift-exceptions check-power-sources test-check-power-sources power-sources signoff \
	ci-occ ci-unit ci-reset4 clock-report clock-report-cts clock-calibration slvt-share utilization reset4 scan-flush test-own-checks own-checks \
	views views-gds views-netlist views-spef views-sdc views-liberty views-lef views-scan views-check test-views port-margins \
	occ-routed test-occ-routed formal ci-simulation ci-layout

all: eco3

# FLOW STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# Detailed routing needs more memory than a 48 GB machine has (scripts/route_memory.sh).
route-memory:
	scripts/route_memory.sh

route: route-memory
	$(ORFS) cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

final: route-memory
	$(ORFS) cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

# The first round works on the routed block with extracted parasitics: leaf centring, slew,
# setup and hold repair, then the data-input windows (SLVT cells and padding where the ready
# inputs' windows are narrower than the RVT hold cells' delay ratio between the corners allows)
# and the scan inputs' hold (flow/eco_ports.tcl). Its incremental route stopped on DRT-1231 at kept
# pins in every attempt (eco-02, eco-03), so every wire is routed again on the stored guides.
# Extracted timing matches sign-off's to 0.1 ps (signoff-05), so the ECO's margins are smaller
# than the tree's: none for setup, and 5 ps of hold for what flat timing at the top adds.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 5

# One ECO round: mode $(1), written to variant $(2) from variant $(3), with the settings $(4),
# then the flow's final report and GDS of that variant.
define eco_round
	rm -f $(FLOW_WORK)/results/asap7/$(DESIGN)/$(2)/6_1_fill.odb $(FLOW_WORK)/results/asap7/$(DESIGN)/$(2)/6_1_fill.sdc
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(2) ECO_FROM=$(3) ECO_MODE=$(1) $(4) \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
		RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(2) do-6_report do-gds
endef

eco: final
	$(call eco_round,full,$(ECO_VARIANT),$(FLOW_VARIANT))

# The second round takes delay cells out of the data-input paths that the first round's padding
# left under ECO_TRIM_SETUP_PS of setup at SS, where hold at FF keeps ECO_TRIM_HOLD_PS, repairs
# hold on the first round's extracted block, and routes every wire again (flow/eco_trim.tcl).
eco2: eco
	$(call eco_round,trim,$(ECO2_VARIANT),$(ECO_VARIANT))

# The third round swaps the LVT and RVT cells of the paths under ECO_VT_SETUP_MARGIN at SS to
# their SLVT twins, and the cells of paths under the hold margin at FF to their slower twins,
# each kept only where the other check stays above its margin (flow/eco_vt.tcl). The twins have
# the same footprint and pins and keep their wires, so no wire changes.
ECO_VT_SETUP_MARGIN   ?= 15
ECO_VT_PASSES         ?= 4
eco3: eco2
	$(call eco_round,vt,$(ECO3_VARIANT),$(ECO2_VARIANT),ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_PASSES=$(ECO_VT_PASSES))

gds: $(FINAL_STAGE)

# Any other stage target of the flow, for example orfs-clean_place or orfs-3_3_place_gp.
orfs-%:
	$(ORFS) $*

image:
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(RESULTS) IMAGE=$(REPORTS)/placed.png \
		openroad -exit -no_init -no_splash -threads 1 flow/image.tcl

image-routed:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FINAL)/6_final.odb IMAGE=$(REPORTS)/routed.png \
		openroad -exit -no_init -no_splash -threads 1 flow/image.tcl

# CHECKS
check-floorplan:
	CHECK_ODB=$(RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# The checker must reject a placed design with one macro turned and the core pulse gate's SE on
# scan_en, and say why.
test-check-floorplan:
	mkdir -p $(FLOW_WORK)/check
	CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(FLOW_WORK)/check/macro_turned.odb \
		openroad -exit -no_init -no_splash -threads 1 tests/cases/floorplan_macro_turned.tcl
	CHECK_ODB=$(FLOW_WORK)/check/macro_turned.odb $(CHECK_FLOORPLAN) > $(FLOW_WORK)/check/macro_turned.txt; \
		status=$$?; grep FAIL $(FLOW_WORK)/check/macro_turned.txt; \
		test $$status -ne 0 && grep -q "^FAIL orientation" $(FLOW_WORK)/check/macro_turned.txt && \
		grep -q "^FAIL clock gates: SE of pulse gate u_occ_core" $(FLOW_WORK)/check/macro_turned.txt

# The IR-drop feed points in the sign-off configuration must sit on the grid's M9 straps, so
# they follow the outline.
POWER_SOURCES = openroad -exit -no_init -no_splash -threads 1 scripts/power_sources.tcl

check-power-sources:
	POWER_ODB=$(RESULTS)/3_place.odb POWER_TOML=$(SIGNOFF) $(POWER_SOURCES)

# Prints the [power] source lines for the sign-off configuration.
power-sources:
	@POWER_ODB=$(RESULTS)/3_place.odb $(POWER_SOURCES)

# One feed point moved off its strap must fail the check.
test-check-power-sources:
	mkdir -p $(FLOW_WORK)/check
	POWER_ODB=$(RESULTS)/3_place.odb POWER_TOML=tests/cases/power_sources_moved.toml $(POWER_SOURCES) \
		> $(FLOW_WORK)/check/power_sources_moved.txt; \
		status=$$?; grep FAIL $(FLOW_WORK)/check/power_sources_moved.txt; \
		test $$status -ne 0 && grep -q "is on no M9 strap" $(FLOW_WORK)/check/power_sources_moved.txt

# Every hold false path of the shift mode must end on a flop whose captured value never reaches
# a chain or a port.
SHIFT_EXCEPTIONS = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads 1 \
	scripts/shift_exceptions.tcl

check-shift-exceptions:
	SHIFT_ODB=$(RESULTS)/3_place.odb $(SHIFT_EXCEPTIONS)

# A synchronizer output moved onto a scan input and a scan enable tied low must both fail.
test-check-shift-exceptions:
	mkdir -p $(FLOW_WORK)/check
	SHIFT_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(FLOW_WORK)/check/shift_exceptions_bad.odb \
		openroad -exit -no_init -no_splash -threads 1 tests/cases/shift_exceptions_bad.tcl
	SHIFT_ODB=$(FLOW_WORK)/check/shift_exceptions_bad.odb $(SHIFT_EXCEPTIONS) \
		> $(FLOW_WORK)/check/shift_exceptions_bad.txt; \
		status=$$?; grep FAIL $(FLOW_WORK)/check/shift_exceptions_bad.txt; \
		test $$status -ne 0 && grep -q "reaches scan input" $(FLOW_WORK)/check/shift_exceptions_bad.txt && \
		grep -q "SE is not held at 1" $(FLOW_WORK)/check/shift_exceptions_bad.txt

# OWN CHECKS
OWN_OPENROAD = openroad -exit -no_init -no_splash

clock-report:
	CLOCK_ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL)/6_final.spef $(OWN_OPENROAD) -threads 2 scripts/clock_report.tcl

clock-report-cts:
	CLOCK_ODB=$(RESULTS)/4_cts.odb $(OWN_OPENROAD) -threads 2 scripts/clock_report.tcl

# Clock arrival and slew at SS, extracted against the flow's estimate and M5's RC.
clock-calibration:
	CAL_ODB=$(FINAL)/6_final.odb CAL_SPEF=$(FINAL)/6_final.spef $(OWN_OPENROAD) -threads 2 \
		scripts/clock_calibration.tcl

slvt-share:
	SLVT_ODB=$(FINAL)/6_final.odb $(OWN_OPENROAD) -threads 1 scripts/slvt_share.tcl

utilization:
	UTIL_ODB=$(RESULTS)/3_place.odb $(OWN_OPENROAD) -threads 1 scripts/utilization.tcl

reset4:
	tests/reset4/run_reset4.sh
	tests/reset4/run_reset4.sh --netlist $(RESULTS)/1_2_yosys.v

scan-flush:
	tests/scan/run_scan.sh --netlist $(FINAL)/6_final.v

test-own-checks:
	tests/reset4/run_reset4.sh --selftest
	tests/scan/run_scan.sh --selftest --netlist $(FINAL)/6_final.v

own-checks: clock-report slvt-share utilization reset4 scan-flush

# HAND-OFF VIEWS
# Built from the final routed block into build/views. VIEWS_ODB and VIEWS_PARASITICS=estimate
# let the scripts run on a database before routing, with parasitics estimated from placement.
VIEWS            = $(CURDIR)/build/views
VIEWS_ODB       ?= $(FINAL)/6_final.odb
VIEWS_SOURCE    ?= $(FINAL)
VIEWS_PARASITICS ?= extract
VIEWS_MODES      = func shift capture
VIEWS_CORNERS    = ss ff
# The model may differ from flat timing by this much at a port group before the check fails.
VIEWS_TOLERANCE_PS ?= 5
VIEWS_OPENROAD   = FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) openroad -exit -no_init -no_splash
VIEWS_STA        = FLOW_HOME=$(FLOW_HOME) sta -exit -no_init -no_splash
VIEWS_SPEF       = $(VIEWS)/spef/cootehill_atc.spef
VIEWS_NETLIST    = $(VIEWS)/netlist/cootehill_atc.v

views: views-gds views-netlist views-spef views-sdc views-liberty views-lef views-scan

views-gds:
	test -f $(VIEWS_SOURCE)/6_final.gds || { echo "views: FAIL, no GDS at $(VIEWS_SOURCE)/6_final.gds"; exit 1; }
	mkdir -p $(VIEWS)/gds
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS)/gds/cootehill_atc.gds

views-netlist:
	test -f $(VIEWS_SOURCE)/6_final.v || { echo "views: FAIL, no netlist at $(VIEWS_SOURCE)/6_final.v"; exit 1; }
	mkdir -p $(VIEWS)/netlist
	cp $(VIEWS_SOURCE)/6_final.v $(VIEWS_NETLIST)

views-spef:
	mkdir -p $(VIEWS)/spef $(VIEWS)/logs
	VIEWS_CORNER=ss VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
		$(VIEWS_OPENROAD) -threads 3 scripts/views/spef.tcl > $(VIEWS)/logs/spef.log 2>&1 || \
		{ grep -E "VIEWS|ERROR" $(VIEWS)/logs/spef.log; exit 1; }
	grep "^VIEWS" $(VIEWS)/logs/spef.log

views-sdc:
	mkdir -p $(VIEWS)/sdc $(VIEWS)/model $(VIEWS)/logs
	for mode in $(VIEWS_MODES); do \
		VIEWS_CORNER=ss VIEWS_MODE=$$mode VIEWS_SDC=$(VIEWS)/sdc/cootehill_atc_$$mode.sdc \
		VIEWS_MODEL_SDC=$(VIEWS)/model/cootehill_atc_$$mode.sdc \
		$(VIEWS_OPENROAD) -threads 1 scripts/views/sdc.tcl > $(VIEWS)/logs/sdc_$$mode.log 2>&1 || \
		{ grep -E "VIEWS|ERROR" $(VIEWS)/logs/sdc_$$mode.log; exit 1; }; \
		grep "^VIEWS" $(VIEWS)/logs/sdc_$$mode.log; \
	done

# Two sessions for each mode and corner, each with only that corner's libraries loaded: flat
# timing at the ports, then the model.
views-liberty: views-spef views-sdc
	mkdir -p $(VIEWS)/lib $(VIEWS)/compare $(VIEWS)/logs
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SPEF=$(VIEWS_SPEF) \
		VIEWS_MODEL_SDC=$(VIEWS)/model/cootehill_atc_$$mode.sdc \
		VIEWS_FLAT_SLACKS=$(VIEWS)/compare/flat_$${mode}_$$corner.txt \
		$(VIEWS_OPENROAD) -threads 3 scripts/views/flat_ports.tcl > $(VIEWS)/logs/flat_$${mode}_$$corner.log 2>&1 || \
		{ grep -E "VIEWS|ERROR" $(VIEWS)/logs/flat_$${mode}_$$corner.log; exit 1; }; \
		grep "^VIEWS" $(VIEWS)/logs/flat_$${mode}_$$corner.log; \
		VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SPEF=$(VIEWS_SPEF) \
		VIEWS_MODEL_SDC=$(VIEWS)/model/cootehill_atc_$$mode.sdc \
		VIEWS_LIBERTY=$(VIEWS)/lib/cootehill_atc_$${mode}_$$corner.lib \
		$(VIEWS_OPENROAD) -threads 3 scripts/views/timing_model.tcl > $(VIEWS)/logs/lib_$${mode}_$$corner.log 2>&1 || \
		{ grep -E "VIEWS|ERROR" $(VIEWS)/logs/lib_$${mode}_$$corner.log; exit 1; }; \
		grep "^VIEWS" $(VIEWS)/logs/lib_$${mode}_$$corner.log; \
	done; done

# Worst setup and hold slack of each port group with the sign-off derates, for the integration
# notes. The constraints are the models' (input slews in place of driving cells, test_mode free
# in func), from the views that make views wrote.
port-margins:
	mkdir -p $(VIEWS)/compare $(VIEWS)/logs
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_KEEP_DERATES=1 \
		VIEWS_MODEL_SDC=$(VIEWS)/model/cootehill_atc_$$mode.sdc \
		VIEWS_FLAT_SLACKS=$(VIEWS)/compare/margins_$${mode}_$$corner.txt \
		$(VIEWS_OPENROAD) -threads 3 scripts/views/flat_ports.tcl > $(VIEWS)/logs/margins_$${mode}_$$corner.log 2>&1 || \
		{ grep -E "VIEWS|ERROR" $(VIEWS)/logs/margins_$${mode}_$$corner.log; exit 1; }; \
		echo "$$mode $$corner"; cat $(VIEWS)/compare/margins_$${mode}_$$corner.txt; \
	done; done

views-lef:
	mkdir -p $(VIEWS)/lef $(VIEWS)/logs
	VIEWS_CORNER=ss VIEWS_LEF=$(VIEWS)/lef/cootehill_atc.lef $(VIEWS_OPENROAD) -threads 1 scripts/views/lef.tcl \
		> $(VIEWS)/logs/lef.log 2>&1 || { grep -E "VIEWS|ERROR" $(VIEWS)/logs/lef.log; exit 1; }
	grep "^VIEWS" $(VIEWS)/logs/lef.log

views-scan: views-netlist
	mkdir -p $(VIEWS)/scan $(VIEWS)/logs
	SCAN_NETLIST=$(VIEWS_NETLIST) SCAN_OUT=$(VIEWS)/scan FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -no_splash -threads 1 tests/scan/trace_chains.tcl > $(VIEWS)/logs/trace.log 2>&1 || \
		{ grep -E "TRACE" $(VIEWS)/logs/trace.log; exit 1; }
	SCAN_NETLIST=$(VIEWS_NETLIST) VIEWS_CHAINS=$(VIEWS)/scan/chains.txt VIEWS_STIL=$(VIEWS)/scan/cootehill_atc.stil \
		$(VIEWS_OPENROAD) -threads 1 scripts/views/scan_description.tcl > $(VIEWS)/logs/stil.log 2>&1 || \
		{ grep -E "VIEWS" $(VIEWS)/logs/stil.log; exit 1; }
	grep -E "^(chain|VIEWS)" $(VIEWS)/logs/stil.log

# READ-BACK
# Each view is read by the tool that consumes it. The Liberty models are timed in a one-instance
# top and compared with flat timing of the block at the same mode and corner.
views-check:
	VIEWS_CORNER=ss VIEWS_LEF=$(VIEWS)/lef/cootehill_atc.lef $(VIEWS_OPENROAD) -threads 1 scripts/views/lef_check.tcl \
		> $(VIEWS)/logs/lef_check.log 2>&1; status=$$?; grep -E "^(LEF|VIEWS)" $(VIEWS)/logs/lef_check.log; test $$status -eq 0
	VIEWS_CORNER=ss VIEWS_SPEF=$(VIEWS_SPEF) $(VIEWS_OPENROAD) -threads 3 scripts/views/spef_check.tcl \
		> $(VIEWS)/logs/spef_check.log 2>&1; status=$$?; grep -E "^VIEWS" $(VIEWS)/logs/spef_check.log; test $$status -eq 0
	SCAN_NETLIST=$(VIEWS_NETLIST) VIEWS_STIL=$(VIEWS)/scan/cootehill_atc.stil $(VIEWS_OPENROAD) -threads 1 \
		scripts/views/scan_check.tcl > $(VIEWS)/logs/scan_check.log 2>&1; status=$$?; \
		grep -E "^(chain|SCAN|VIEWS)" $(VIEWS)/logs/scan_check.log; test $$status -eq 0
	status=0; rm -f $(VIEWS)/compare/table.txt; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_LIBERTY=$(VIEWS)/lib/cootehill_atc_$${mode}_$$corner.lib \
		VIEWS_MODEL_SDC=$(VIEWS)/model/cootehill_atc_$$mode.sdc \
		VIEWS_FLAT_SLACKS=$(VIEWS)/compare/flat_$${mode}_$$corner.txt \
		VIEWS_TABLE=$(VIEWS)/compare/table_$${mode}_$$corner.txt VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
		$(VIEWS_STA) -threads 1 scripts/views/compare.tcl > $(VIEWS)/logs/compare_$${mode}_$$corner.log 2>&1 || status=1; \
		grep "^VIEWS" $(VIEWS)/logs/compare_$${mode}_$$corner.log; \
		cat $(VIEWS)/compare/table_$${mode}_$$corner.txt >> $(VIEWS)/compare/table.txt 2>/dev/null; \
	done; done; \
	cat $(VIEWS)/compare/table.txt; exit $$status

# Damaged views must fail their read-back: a pin moved off its edge with an obstruction left
# out, two cells swapped on a chain, and the FF model compared with SS flat timing.
test-views:
	mkdir -p $(VIEWS)/test
	tclsh tests/cases/views_lef_damaged.tcl $(VIEWS)/lef/cootehill_atc.lef $(VIEWS)/test/damaged.lef
	VIEWS_CORNER=ss VIEWS_LEF=$(VIEWS)/test/damaged.lef $(VIEWS_OPENROAD) -threads 1 scripts/views/lef_check.tcl \
		> $(VIEWS)/test/lef.log 2>&1; status=$$?; grep -E "^(LEF|VIEWS)" $(VIEWS)/test/lef.log; \
		test $$status -ne 0 && grep -q "is not on an edge" $(VIEWS)/test/lef.log && \
		grep -q "not covered on M7" $(VIEWS)/test/lef.log
	tclsh tests/cases/views_scan_damaged.tcl $(VIEWS)/scan/cootehill_atc.stil $(VIEWS)/test/damaged.stil
	SCAN_NETLIST=$(VIEWS_NETLIST) VIEWS_STIL=$(VIEWS)/test/damaged.stil $(VIEWS_OPENROAD) -threads 1 \
		scripts/views/scan_check.tcl > $(VIEWS)/test/scan.log 2>&1; status=$$?; \
		grep -E "^(SCAN|VIEWS)" $(VIEWS)/test/scan.log; \
		test $$status -ne 0 && grep -q "in the description" $(VIEWS)/test/scan.log && \
		grep -q "ScanLength" $(VIEWS)/test/scan.log
	VIEWS_CORNER=ss VIEWS_MODE=func VIEWS_LIBERTY=$(VIEWS)/lib/cootehill_atc_func_ff.lib \
		VIEWS_MODEL_SDC=$(VIEWS)/model/cootehill_atc_func.sdc VIEWS_FLAT_SLACKS=$(VIEWS)/compare/flat_func_ss.txt \
		VIEWS_TABLE=$(VIEWS)/test/compare.txt VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
		$(VIEWS_STA) -threads 1 scripts/views/compare.tcl > $(VIEWS)/test/compare.log 2>&1; status=$$?; \
		grep "^VIEWS" $(VIEWS)/test/compare.log; test $$status -ne 0 && grep -q "MISS" $(VIEWS)/test/compare.log

# Both clock controllers of the routed block with SDF delays at SS and FF. The SPEF comes from
# views-spef.
occ-routed:
	FLOW_HOME=$(FLOW_HOME) tests/occ/run_occ_routed.sh --odb $(VIEWS_ODB) --spef $(VIEWS_SPEF)

# The controllers with their clock gates replaced by AND gates must fail at both corners.
test-occ-routed:
	FLOW_HOME=$(FLOW_HOME) tests/occ/run_occ_routed.sh --selftest --seeds 3 --odb $(VIEWS_ODB) --spef $(VIEWS_SPEF)

# CONTINUOUS INTEGRATION
# The simulations, proofs and early sign-off checks run beside synthesis and placement, and the
# checks of the placed block follow it. The flow's own makefile runs one job at a time (-j1 in
# ORFS), because its stage targets are not written for parallel make.
ci:
	$(MAKE) --no-print-directory -j4 ci-simulation ci-layout

ci-simulation: ci-signoff ci-occ ci-unit ci-reset4 formal

ci-layout: ci-place
	$(MAKE) --no-print-directory -j1 ci-early check-floorplan check-power-sources check-shift-exceptions \
		test-check-shift-exceptions test-check-floorplan test-check-power-sources

# The proof behind the multicycle path of the back substitution (doc/constraints.rst).
formal:
	tests/formal/run_formal.sh

ci-occ:
	tests/occ/run_occ.sh

# Unit tests of the capture path, the top, the tuner and the correlator. The QR tests take about
# ten minutes and run by hand (tests/unit/qr).
ci-unit:
	tests/unit/fb/run_fb.sh
	tests/unit/top/run_top.sh
	tests/unit/tuner/run.sh
	python3 tests/unit/corr/run_corr.py

ci-reset4:
	tests/reset4/run_reset4.sh

ci-signoff:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# Through detailed placement, so that the keep-out and tap checks see legal positions.
ci-place:
	$(ORFS) place

ci-early:
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early

# SIGN-OFF
# The project's own checks run beside the sign-off command (together about 20 GB in signoff-07),
# and each runs even when the other fails.
signoff: $(FINAL_STAGE) check-power-sources
	mkdir -p build/signoff
	status=0; \
	$(MAKE) -k --no-print-directory own-checks > build/signoff/own-checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF) -D final=$(FINAL_VARIANT) -j 8 --out build/signoff/$(DESIGN) || status=1; \
	wait $$own || status=1; \
	cat build/signoff/own-checks.log; \
	exit $$status
