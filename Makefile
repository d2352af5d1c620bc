FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

DESIGN    = cootehill_atc
FLOW_WORK = $(CURDIR)/build/flow
RESULTS   = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS   = $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)
SIGNOFF   = signoff/$(DESIGN).toml

# The platform sets its own don't-use list, so ours goes on the command line. DFFHQx4 has no
# scan twin, and SDF* stays out of synthesis because the scan swap is done by script.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

CHECK_FLOORPLAN = FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_init -no_splash -threads 1 \
	scripts/check_floorplan.tcl

.PHONY: all synth floorplan place cts route final gds image ci ci-place ci-signoff ci-early \
	check-floorplan test-check-floorplan signoff

all: final

# FLOW STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

gds: final

# Any other stage target of the flow, for example orfs-clean_place or orfs-3_3_place_gp.
orfs-%:
	$(ORFS) $*

image:
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(RESULTS) IMAGE=$(REPORTS)/placed.png \
		openroad -exit -no_init -no_splash -threads 1 flow/image.tcl

# CHECKS
check-floorplan:
	CHECK_ODB=$(RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# The checker must reject a placed design with one macro turned, and say why.
test-check-floorplan:
	mkdir -p $(FLOW_WORK)/check
	CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(FLOW_WORK)/check/macro_turned.odb \
		openroad -exit -no_init -no_splash -threads 1 tests/cases/floorplan_macro_turned.tcl
	CHECK_ODB=$(FLOW_WORK)/check/macro_turned.odb $(CHECK_FLOORPLAN) > $(FLOW_WORK)/check/macro_turned.txt; \
		status=$$?; grep FAIL $(FLOW_WORK)/check/macro_turned.txt; \
		test $$status -ne 0 && grep -q "^FAIL orientation" $(FLOW_WORK)/check/macro_turned.txt

# CONTINUOUS INTEGRATION
ci: ci-signoff ci-place ci-early check-floorplan

ci-signoff:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff/ci

# Through detailed placement, so that the keep-out and tap checks see legal positions.
ci-place:
	$(ORFS) place

ci-early:
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early

# SIGN-OFF
signoff: final
	signoff run $(SIGNOFF) --out build/signoff/$(DESIGN)
