# orxeq build

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Function and sign-off checks

SIGNOFF_CONFIG := signoff/orxeq.toml
SIGNOFF_OUT := $(CURDIR)/build/signoff

.PHONY: ci ci-function ci-layout bench coverage mutants early

# The test command of the repository, as CI runs it: the function checks and the flow run side by side.
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) bench
	$(MAKE) coverage
	$(MAKE) mutants

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 4

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j 4

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j 6

early: place-gp
	signoff run $(SIGNOFF_CONFIG) --early $(ORFS_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early -j 8

# ---------------------------------------------------------------------------
# Physical design flow (ORFS with the hooks in flow/)

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
ORFS_WORK := $(CURDIR)/build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/orxeq/base

# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS with '=', so it is set here on the
# command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := mkdir -p $(ORFS_WORK) && cd $(ORFS_WORK) && $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	'DONT_USE_CELLS=$(DONT_USE)'
ORFS_ENV := WORK_HOME=$(ORFS_WORK) RESULTS_DIR=$(ORFS_RESULTS)
ORFS_SDC := ORXEQ_SDC=$(CURDIR)/constraints/orxeq_func.sdc ORXEQ_SHIFT_SDC=$(CURDIR)/constraints/orxeq_shift.sdc
OPENROAD := openroad -threads $(NUM_CORES) -no_init -no_splash -exit

.PHONY: synth size floorplan place place-gp cts grt route final timing-placed layout-picture ci-flow check-floorplan \
	check-floorplan-bad flow-clean

synth:
	$(ORFS) synth

size: synth
	$(MAKE) --no-print-directory $(ORFS_WORK)/orxeq_core.mk

$(ORFS_WORK)/orxeq_core.mk: $(ORFS_RESULTS)/1_synth.odb flow/size_core.tcl
	$(ORFS_ENV) $(OPENROAD) flow/size_core.tcl

floorplan: size
	$(ORFS) floorplan

place-gp: floorplan
	$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

final: route
	$(ORFS) finish

timing-placed: place
	export $(ORFS_SDC) ODB=$(ORFS_RESULTS)/3_place.odb; $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
		RUN_LOG_NAME_STEM=placed_timing

layout-picture: place
	printf 'read_db %s\nwrite_def %s\n' $(ORFS_RESULTS)/3_place.odb $(ORFS_WORK)/3_place.def > $(ORFS_WORK)/write_def.tcl
	$(OPENROAD) $(ORFS_WORK)/write_def.tcl
	python3 flow/save_layout.py $(ORFS_WORK)/3_place.def runs/orxeq_placed.png

ci-flow: place-gp
	export $(ORFS_SDC) ODB=$(ORFS_RESULTS)/3_3_place_gp.odb; $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
		RUN_LOG_NAME_STEM=ci_checks

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# A damaged copy of the placed design must fail the check.
check-floorplan-bad:
	export DAMAGE=$(CURDIR)/tests/cases/floorplan_damage.tcl; ! ( $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad )

flow-clean:
	rm -rf $(ORFS_WORK)
