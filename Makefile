# orxeq build

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Function and sign-off checks

SIGNOFF_CONFIG := signoff/orxeq.toml
SIGNOFF_OUT := $(CURDIR)/build/signoff

.PHONY: ci ci-function ci-layout bench coverage mutants early unit-reciprocal unit-gating unit-sequencer \
	unit-sequencer-before

# The test command of the repository, as CI runs it: the function checks and the flow run side by side.
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) bench
	$(MAKE) unit-gating
	$(MAKE) unit-sequencer
	$(MAKE) unit-sequencer-before
	$(MAKE) coverage
	$(MAKE) mutants

# The checks of the global placement read it side by side.
ci-layout:
	$(MAKE) place-gp
	$(MAKE) -j 4 ci-flow early check-floorplan check-floorplan-bad

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 4

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j 4

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j 6

# The reciprocal on every normalized input, on the RTL and on a copy with a carry-save mutant that must fail
unit-reciprocal:
	tests/unit/solver/run_reciprocal.sh $(CURDIR)/build/solver/reciprocal

# Gated banks and qualified buses in the workload run and on moving buses, and two damaged copies that must fail
unit-gating:
	tests/unit/gating/run.sh $(CURDIR)/build/gating

# Capture stamps, core resets at the end of a job and a weak capture, at the ports of orxeq
SEQUENCER_OUT ?= $(CURDIR)/build/sequencer
unit-sequencer:
	tests/unit/sequencer_cases/run.sh $(SEQUENCER_OUT)

# The sequencer with its mends taken out again (tests/cases/sequencer_before.sed, six lines) must fail each of
# the three cases, with every run ending in its results.
unit-sequencer-before:
	mkdir -p $(SEQUENCER_OUT)_before
	sed -f tests/cases/sequencer_before.sed rtl/orxeq_sequencer.sv > $(SEQUENCER_OUT)_before/orxeq_sequencer.sv
	test $$(diff rtl/orxeq_sequencer.sv $(SEQUENCER_OUT)_before/orxeq_sequencer.sv | grep -c '^>') -eq 6 || \
		{ echo "unit-sequencer-before: the damage file no longer matches six lines"; exit 1; }
	SEQUENCER_RTL=$(SEQUENCER_OUT)_before/orxeq_sequencer.sv tests/unit/sequencer_cases/run.sh $(SEQUENCER_OUT)_before \
		> $(SEQUENCER_OUT)_before/run.log; status=$$?; cat $(SEQUENCER_OUT)_before/run.log; \
	test $$status -ne 0 || { echo "unit-sequencer-before: the bench passed"; exit 1; }; \
	! grep -q "FAIL no result\|BENCH FAIL build\|no verdict" $(SEQUENCER_OUT)_before/run.log || \
		{ echo "unit-sequencer-before: a run ended without its results"; exit 1; }; \
	for case in stamp reset weak_capture; do \
		grep -q "^case $$case: FAIL" $(SEQUENCER_OUT)_before/run.log || \
			{ echo "unit-sequencer-before: case $$case passed"; exit 1; }; \
	done; \
	grep "^case " $(SEQUENCER_OUT)_before/run.log | sed "s/^/unit-sequencer-before: /"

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
ORFS_SDC := ORXEQ_SDC=$(CURDIR)/constraints/orxeq_func.sdc ORXEQ_SHIFT_SDC=$(CURDIR)/constraints/orxeq_shift.sdc
OPENROAD := openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# Stages
# A stage runs only when the content of its inputs or its stamp from the stage before has changed,
# and otherwise gives its results a new date for ORFS's make (flow/stage.sh, stamps in
# $(ORFS_WORK)/stamps).
STAGE = STAGE_SETTINGS='$(DONT_USE)' flow/stage.sh $(ORFS_WORK)

.PHONY: synth floorplan place place-gp cts grt route eco final flow-status flow-adopt timing-placed layout-picture \
	ci-flow check-floorplan check-floorplan-bad flow-clean

synth:
	$(STAGE) synth "$(ORFS) synth"

floorplan: synth
	$(STAGE) floorplan "$(ORFS) floorplan"

place-gp: floorplan
	$(STAGE) place-gp "$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb"

place: place-gp
	$(STAGE) place "$(ORFS) place"

cts: place
	$(STAGE) cts "$(ORFS) cts"

grt: cts
	$(STAGE) grt "$(ORFS) grt"

route: grt
	$(STAGE) route "$(ORFS) route"

# The ECO stage checks the routed design on its extraction and, where setup, hold, slew or
# capacitance miss, repairs it and routes the changed nets, in rounds of sessions (flow/eco.sh). It
# writes 5_route.odb and fails when a miss remains after the last round. A route step needs the
# memory of the full detailed route.
ECO_ROUNDS ?= 3
eco: route
	$(STAGE) eco "$(CURDIR)/flow/eco.sh \"$(ORFS)\" $(ORFS_RESULTS) $(ORFS_WORK)/reports/asap7/orxeq/base $(ECO_ROUNDS)"

final: route
	$(STAGE) final "$(ORFS) finish"

flow-status:
	$(STAGE) status

# Stamps for results that were made from this checkout before there were stamps, e.g.
# make flow-adopt STAGES='synth floorplan'
flow-adopt:
	$(STAGE) adopt $(STAGES)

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

# ---------------------------------------------------------------------------
# Hand-off views and the project's own post-layout checks

VIEWS := $(CURDIR)/build/views
CHECKS := $(CURDIR)/build/checks
HANDOFF := $(CURDIR)/build/handoff
FINAL_ODB ?= $(ORFS_RESULTS)/6_final.odb
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEW_ENV := ODB=$(FINAL_ODB) SPEF=$(VIEWS)/orxeq.spef VIEW_SDC=$(CURDIR)/constraints/orxeq_model.sdc
CLOCK_ENV := ODB=$(FINAL_ODB) SPEF=$(VIEWS)/orxeq.spef CLOCK_SDC=$(CURDIR)/constraints/orxeq_func.sdc

# The column of two instances (the exit criterion) and of four (the SoC)
COLUMN_2 := COLUMN_NETLIST=$(CURDIR)/scripts/orxeq_column.v COLUMN_TOP=orxeq_column
COLUMN_4 := COLUMN_NETLIST=$(CURDIR)/scripts/orxeq_column4.v COLUMN_TOP=orxeq_column4
COLUMN_ENV := TECH_LEF=$(TECH_LEF) VIEW=$(VIEWS)/orxeq_ss.lib COLUMN_WORK=$(CHECKS)/column

.PHONY: cts-activity check-cts check-cts-bad views check-liberty check-liberty-bad check-abutted check-abutted-bad check-column check-column-bad \
	check-sync-latency check-sync-latency-bad check-chain check-chain-bad check-clock-tree check-clock-tree-bad

# One session extracts the SPEF, then one session a corner reads it.
views:
	mkdir -p $(VIEWS) && rm -f $(VIEWS)/orxeq.spef
	export $(VIEW_ENV) TIMING_CORNER=ss EXTRACT_ONLY=1 VIEW=$(VIEWS)/orxeq_ss.lib; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/liberty_views.tcl RUN_LOG_NAME_STEM=liberty_views_extract
	for corner in ss tt ff; do \
		export $(VIEW_ENV) TIMING_CORNER=$$corner VIEW=$(VIEWS)/orxeq_$$corner.lib; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/liberty_views.tcl RUN_LOG_NAME_STEM=liberty_views_$$corner || exit 1; \
	done

# Every port of each view against the layout, at the SDC's boundary and at slow edges with a heavier load
check-liberty:
	mkdir -p $(CHECKS)
	status=0; for corner in ss tt ff; do \
		export $(VIEW_ENV) TIMING_CORNER=$$corner VIEW=$(VIEWS)/orxeq_$$corner.lib LAYOUT_FIGURES=$(CHECKS)/liberty_$$corner.txt; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_liberty.tcl RUN_LOG_NAME_STEM=check_liberty_$$corner \
			&& sta -no_splash -exit $(CURDIR)/scripts/check_liberty.tcl || status=1; \
	done; exit $$status

# A view with one clock-to-output table 20 ps late must fail at both conditions, and one whose table
# is too steep in the load must fail at the second only.
check-liberty-bad:
	mkdir -p $(CHECKS)
	export $(VIEW_ENV) TIMING_CORNER=ss VIEW=$(VIEWS)/orxeq_ss.lib LAYOUT_FIGURES=$(CHECKS)/liberty_ss.txt; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_liberty.tcl RUN_LOG_NAME_STEM=check_liberty_ss && \
	{ DAMAGE=$(CURDIR)/tests/cases/liberty_damage.tcl sta -no_splash -exit $(CURDIR)/scripts/check_liberty.tcl \
		> $(CHECKS)/liberty_bad.log; status=$$?; cat $(CHECKS)/liberty_bad.log; test $$status -ne 0; } && \
	grep -q "FAIL, ss, sdc FAIL .*, slow FAIL" $(CHECKS)/liberty_bad.log && \
	{ DAMAGE=$(CURDIR)/tests/cases/liberty_slope_damage.tcl sta -no_splash -exit $(CURDIR)/scripts/check_liberty.tcl \
		> $(CHECKS)/liberty_slope.log; status=$$?; cat $(CHECKS)/liberty_slope.log; test $$status -ne 0; } && \
	grep -q "FAIL, ss, sdc PASS, slow FAIL" $(CHECKS)/liberty_slope.log

# The column: pins and obstructions of the hand-off LEF, the sync bus through the block, and the
# chain timed from the views
check-abutted:
	$(MAKE) -k --no-print-directory check-column check-sync-latency check-chain

check-abutted-bad:
	$(MAKE) -k --no-print-directory check-column-bad check-sync-latency-bad check-chain-bad

check-column:
	mkdir -p $(CHECKS)/column
	status=0; for column in "$(COLUMN_2)" "$(COLUMN_4)"; do \
		env $(COLUMN_ENV) $$column COLUMN_LEF=$(HANDOFF)/orxeq.lef $(OPENROAD) scripts/check_column.tcl || status=1; \
	done; exit $$status

# A moved sync pin, an obstruction over another and a top instance half a strap pair east must each
# fail their item.
check-column-bad:
	mkdir -p $(CHECKS)/column
	env $(COLUMN_ENV) $(COLUMN_4) COLUMN_LEF=$(HANDOFF)/orxeq.lef DAMAGE=$(CURDIR)/tests/cases/column_damage.tcl \
		$(OPENROAD) scripts/check_column.tcl > $(CHECKS)/column/bad.log; status=$$?; cat $(CHECKS)/column/bad.log; \
	test $$status -ne 0 && for item in "sync pins in the LEF" "sync pins unobstructed" "sync pins abut" \
		"column unobstructed" "supply pins line up"; do \
		grep -q "FAIL $$item " $(CHECKS)/column/bad.log || { echo "check-column-bad: $$item passed"; exit 1; }; \
	done

check-sync-latency:
	export ODB=$(FINAL_ODB); $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_sync_latency.tcl \
		RUN_LOG_NAME_STEM=check_sync_latency

# A sync bit taken from the first stage straight to its pin must fail.
check-sync-latency-bad:
	export ODB=$(FINAL_ODB) DAMAGE=$(CURDIR)/tests/cases/sync_latency_damage.tcl; ! ( $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_sync_latency.tcl RUN_LOG_NAME_STEM=check_sync_latency_bad )

check-chain:
	status=0; for corner in ss ff; do for column in "$(COLUMN_2)" "$(COLUMN_4)"; do \
		env TIMING_CORNER=$$corner VIEW=$(VIEWS)/orxeq_$$corner.lib $$column \
			sta -no_splash -exit $(CURDIR)/scripts/check_abutted.tcl || status=1; \
	done; done; exit $$status

# A delayed sync bit and a late upper clock at the last hop of the four must fail.
check-chain-bad:
	! env TIMING_CORNER=ff VIEW=$(VIEWS)/orxeq_ff.lib $(COLUMN_4) DAMAGE=$(CURDIR)/tests/cases/abutted_damage.tcl \
		sta -no_splash -exit $(CURDIR)/scripts/check_abutted.tcl

check-clock-tree:
	status=0; for corner in ss ff; do \
		export $(CLOCK_ENV) TIMING_CORNER=$$corner; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_$$corner || status=1; \
	done; exit $$status

# A slow leaf buffer must fail.
check-clock-tree-bad:
	export $(CLOCK_ENV) TIMING_CORNER=ff DAMAGE=$(CURDIR)/tests/cases/clock_tree_damage.tcl; ! ( $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_bad )

# Clock tree go or no-go before routing
# One session a corner on the tree stage's database, against release 1.0's figures in
# scripts/check_cts.ref. A session that fails or ends without its verdict line counts as NO-GO.
CTS_ODB ?= $(ORFS_RESULTS)/4_cts.odb
CTS_CHECKS := $(CHECKS)/cts
CTS_ACTIVITY := $(CTS_CHECKS)/power/activity/activity.tcl
CTS_ENV := ODB=$(CTS_ODB) CLOCK_SDC=$(CURDIR)/constraints/orxeq_func.sdc CTS_REFERENCE=$(CURDIR)/scripts/check_cts.ref \
	ACTIVITY=$(CTS_ACTIVITY)
CTS_LOGS := $(ORFS_WORK)/logs/asap7/orxeq/base

# Workload activity of the tree database for the clock power item
# Sign-off's power check run on 4_cts.odb as if it were final simulates the workload on its netlist
# and writes the activity of every pin, then stops at extraction, since nothing is routed yet. Any
# other ending, or no activity file, fails.
cts-activity:
	rm -rf $(CTS_CHECKS)/power $(CTS_CHECKS)/power_results
	mkdir -p $(CTS_CHECKS)/power_results
	ln -s $(ORFS_RESULTS)/1_2_yosys.v $(CTS_CHECKS)/power_results/1_2_yosys.v
	ln -s $(CTS_ODB) $(CTS_CHECKS)/power_results/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only power -D results=$(CTS_CHECKS)/power_results --out $(CTS_CHECKS)/power -j 4 \
		> $(CTS_CHECKS)/power.log 2>&1; cat $(CTS_CHECKS)/power.log
	grep -q "extraction found no routed net" $(CTS_CHECKS)/power.log
	test -s $(CTS_ACTIVITY)

check-cts:
	mkdir -p $(CTS_CHECKS)
	status=0; for corner in ss tt ff; do \
		export $(CTS_ENV) DAMAGE=$(DAMAGE) TIMING_CORNER=$$corner CTS_FIGURES=$(CTS_CHECKS)/$${corner}$(CTS_SUFFIX).txt; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_cts.tcl RUN_LOG_NAME_STEM=check_cts_$${corner}$(CTS_SUFFIX) \
			&& grep -q "^check_cts: $$corner PASS" $(CTS_LOGS)/check_cts_$${corner}$(CTS_SUFFIX).log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check_cts: GO"; else echo "check_cts: NO-GO"; fi; exit $$status

# The largest gated bank with its clock gate's feed buffer swapped for a delay cell must give NO-GO.
check-cts-bad:
	mkdir -p $(CTS_CHECKS)
	$(MAKE) --no-print-directory check-cts CTS_SUFFIX=_bad DAMAGE=$(CURDIR)/tests/cases/cts_damage.tcl \
		> $(CTS_CHECKS)/bad.log 2>&1; status=$$?; cat $(CTS_CHECKS)/bad.log; \
	test $$status -ne 0 && grep -q "^check_cts: NO-GO" $(CTS_CHECKS)/bad.log

# Hand-off: GDS, LEF abstract, netlist, SPEF, SDC, the three Liberty views and the pin order
.PHONY: handoff
handoff: views
	mkdir -p $(HANDOFF)
	export ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF); $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
		RUN_LOG_NAME_STEM=handoff
	cp $(ORFS_RESULTS)/6_final.gds $(HANDOFF)/orxeq.gds
	cp $(ORFS_RESULTS)/6_final.v $(HANDOFF)/orxeq.v
	cp $(VIEWS)/orxeq.spef $(HANDOFF)/orxeq.spef
	for mode in func shift; do \
		export ODB=$(FINAL_ODB) SPEF=$(VIEWS)/orxeq.spef MODE_SDC=$(CURDIR)/constraints/orxeq_$$mode.sdc \
			OUT=$(HANDOFF)/orxeq_$$mode.sdc SCAN_EN_AT_FLOPS=$$(test $$mode = shift && echo 1 || echo 0); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
		export NETLIST=$(HANDOFF)/orxeq.v MODE_SDC=$(HANDOFF)/orxeq_$$mode.sdc; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc_read.tcl RUN_LOG_NAME_STEM=handoff_sdc_read_$$mode || exit 1; \
	done
	cp $(VIEWS)/orxeq_ss.lib $(VIEWS)/orxeq_tt.lib $(VIEWS)/orxeq_ff.lib $(VIEWS)/orxeq_*_min.lib $(HANDOFF)/

# The written shift constraints with scan_en held at the port again, which stops the clock at every gate in
# OpenSTA, must fail the read on check_setup.
.PHONY: check-handoff-sdc-bad
check-handoff-sdc-bad:
	mkdir -p $(CHECKS)
	sed -f tests/cases/handoff_shift_damage.sed $(HANDOFF)/orxeq_shift.sdc > $(CHECKS)/orxeq_shift_bad.sdc
	export NETLIST=$(HANDOFF)/orxeq.v SPEF=$(VIEWS)/orxeq.spef MODE_SDC=$(CHECKS)/orxeq_shift_bad.sdc; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc_read.tcl RUN_LOG_NAME_STEM=handoff_sdc_read_bad \
		> $(CHECKS)/handoff_sdc_bad.log 2>&1; status=$$?; grep "^handoff_sdc_read\|unconstrained" $(CHECKS)/handoff_sdc_bad.log; \
	test $$status -ne 0 && grep -q "^Warning: There are [0-9]* unconstrained endpoints" $(CHECKS)/handoff_sdc_bad.log && \
		grep -q "^handoff_sdc_read: FAIL, check_setup" $(CHECKS)/handoff_sdc_bad.log

# ---------------------------------------------------------------------------
# Drop-in for release 1.0: its die, pins and views as committed in release/1.0

RELEASE_1_0 := $(CURDIR)/release/1.0
FROZEN_DEF := $(RELEASE_1_0)/orxeq_frozen.def
DEF_OUT ?= $(CURDIR)/build/frozen/orxeq_frozen.def

.PHONY: frozen-def check-frozen check-frozen-bad check-views check-views-bad

# Die, rows, pins and SRAM macros of FINAL_ODB, as release/1.0/orxeq_frozen.def was written from route-9's database
frozen-def:
	mkdir -p $(dir $(DEF_OUT))
	ODB=$(FINAL_ODB) FROZEN_DEF=$(DEF_OUT) $(OPENROAD) flow/write_frozen_def.tcl

# Die, core, ports, pin shapes, supply straps and pin order of FINAL_ODB against 1.0's DEF. Sign-off's
# frozen check leaves the supply pins out.
check-frozen:
	ODB=$(FINAL_ODB) FROZEN_DEF=$(FROZEN_DEF) $(OPENROAD) scripts/check_frozen.tcl

# The DEF with sync_n_o[7] one track east and the correlation SRAM unmirrored must fail on those two
# items alone.
check-frozen-bad:
	mkdir -p $(CHECKS)
	sed -f tests/cases/frozen_damage.sed $(FROZEN_DEF) > $(CHECKS)/frozen_bad.def
	ODB=$(FINAL_ODB) FROZEN_DEF=$(CHECKS)/frozen_bad.def $(OPENROAD) scripts/check_frozen.tcl \
		> $(CHECKS)/frozen_bad.log; status=$$?; cat $(CHECKS)/frozen_bad.log; \
	test $$status -ne 0 && grep -q "FAIL pins, 1 moved" $(CHECKS)/frozen_bad.log && \
		grep -q "FAIL macros, 1 changed" $(CHECKS)/frozen_bad.log && grep -q "FAIL, 2 of 7 items" $(CHECKS)/frozen_bad.log

# The views in VIEWS against 1.0's at SS, TT and FF, the max and min views alike: mean insertion of
# each clock, every arc, and the lite_clk window. The window is the span that each view's header
# states from the worst derated slacks between clk and lite_clk registers with both pins at one
# instant, and at every corner it must contain 1.0's narrowest (the three corners' intersection).
check-views:
	python3 scripts/check_views.py $(VIEWS) $(RELEASE_1_0)

# Copies of 1.0's views with one FF arc 11 ps late, with clk inserting 6 ps later at TT, and without
# orxeq_ff_min.lib must each fail their own item.
check-views-bad:
	rm -rf $(CHECKS)/views_arc $(CHECKS)/views_insertion $(CHECKS)/views_missing
	mkdir -p $(CHECKS)/views_missing
	python3 tests/cases/views_damage.py arc $(RELEASE_1_0) $(CHECKS)/views_arc
	python3 tests/cases/views_damage.py insertion $(RELEASE_1_0) $(CHECKS)/views_insertion
	cp $(RELEASE_1_0)/orxeq_*.lib $(CHECKS)/views_missing && rm $(CHECKS)/views_missing/orxeq_ff_min.lib
	status=0; for case in "arc:ff arc values" "insertion:tt insertion clk" "missing:ff read, .*"; do \
		name=$${case%%:*}; log=$(CHECKS)/views_$$name.log; \
		python3 scripts/check_views.py $(CHECKS)/views_$$name $(RELEASE_1_0) > $$log; result=$$?; cat $$log; \
		test $$result -ne 0 && grep -q "^check_views: FAIL, [0-9]* of [0-9]* items: $${case#*:}$$" $$log || \
			{ echo "check-views-bad: $$name did not fail its item"; status=1; }; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Scan shift and four-state checks

SCAN_ODB ?= $(FINAL_ODB)
SCAN_WORK := $(CURDIR)/build/scan_shift
XCHECK_WORK := $(CURDIR)/build/xcheck

.PHONY: check-scan check-scan-bad check-xcheck check-xcheck-bad check-final

check-scan:
	ODB=$(SCAN_ODB) SCAN_WORK=$(SCAN_WORK) $(OPENROAD) scripts/scan_shift.tcl

# Chains 2 and 3 crossed at their last flops must fail both the trace and the shift.
check-scan-bad:
	mkdir -p $(SCAN_WORK)_bad
	ODB=$(SCAN_ODB) SCAN_WORK=$(SCAN_WORK)_bad DAMAGE=$(CURDIR)/tests/cases/scan_damage.tcl \
		$(OPENROAD) scripts/scan_shift.tcl > $(SCAN_WORK)_bad/run.log; status=$$?; cat $(SCAN_WORK)_bad/run.log; \
		test $$status -ne 0 && grep -q "ends at 'scan_out" $(SCAN_WORK)_bad/run.log && \
		grep -q "bits wrong" $(SCAN_WORK)_bad/run.log

check-xcheck:
	XCHECK_WORK=$(XCHECK_WORK) scripts/xcheck.sh

# A copy of the RTL whose output FIFO level has no reset must fail the four-state run.
check-xcheck-bad:
	DAMAGE=$(CURDIR)/tests/cases/xcheck_damage.sed XCHECK_WORK=$(XCHECK_WORK)_bad scripts/xcheck.sh; test $$? -eq 1

# Floorplan, utilization, SLVT share, sync pins and chains on the routed design
check-final:
	export CHECK_ODB=$(FINAL_ODB); $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_final

# ---------------------------------------------------------------------------
# Sign-off: the whole flow, the command in every mode and corner, and the project's own checks.
# Every check runs even when an earlier one fails, and the target fails if any of them does.

OWN_CHECKS := check-final check-clock-tree check-liberty check-abutted check-scan check-xcheck check-frozen \
	check-views
OWN_BAD := check-floorplan-bad check-cts-bad check-clock-tree-bad check-liberty-bad check-abutted-bad check-scan-bad \
	check-xcheck-bad check-frozen-bad check-views-bad check-handoff-sdc-bad

# The tree is judged before routing, and a NO-GO stops the build there.
# Placement and routing repeat exactly only at a fixed thread count, so the stages up to the tree
# run at the counts of the trials that judged them, and routing at the count of its memory budget.
PLACE_CORES := 4
TREE_CORES := 8
ROUTE_CORES := 10
.PHONY: signoff
signoff:
	$(MAKE) place NUM_CORES=$(PLACE_CORES)
	$(MAKE) cts NUM_CORES=$(TREE_CORES)
	$(MAKE) cts-activity
	$(MAKE) check-cts NUM_CORES=$(TREE_CORES)
	$(MAKE) route NUM_CORES=$(ROUTE_CORES)
	status=0; \
	$(MAKE) eco NUM_CORES=$(ROUTE_CORES) || status=1; \
	$(MAKE) final NUM_CORES=$(ROUTE_CORES) || exit 1; \
	$(MAKE) handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full -j 8 --record || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(OWN_BAD) || status=1; \
	exit $$status
