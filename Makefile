# Scorodite-RSU build: ORFS synthesis, then the project's own OpenROAD stages

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

NUM_CORES := 4
export NUM_CORES

BUILD := build/flow
ORFS_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base
SYNTH_ODB := $(ORFS_RESULTS)/1_synth.odb
DB := $(BUILD)/db
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
export REPORTS := $(BUILD)/reports
export FLOW_SDC := constraints/func.sdc

OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(NUM_CORES)

STAGES := floorplan pads macros scan grid global_place spares stitch detail_place
MODES := func shift capture bist

.PHONY: all synth floorplan place ci-flow timing picture check-floorplan \
        check-floorplan-bad test-check-floorplan clean-flow FORCE

all: place timing picture

# Content stamps
# A stamp is rewritten only when the content it covers changes, so a stage
# runs again when its script, its settings or its input database changed,
# and not when a file was merely touched.
define stamp
	@mkdir -p $(STAMPS)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/rtl.sum: FORCE
	$(call stamp,$(VERILOG_FILES) flow/config.mk flow/synth.sdc)

$(STAMPS)/synth.sum: $(SYNTH_ODB)
	$(call stamp,$(SYNTH_ODB))

# Synthesis
# The flow's rule for 1_2_yosys.v and 1_2_yosys.sdc names two targets, so a
# parallel make can run Yosys twice at once over the same mem.json: it runs
# with -j1.
synth: $(SYNTH_ODB)
$(SYNTH_ODB): $(STAMPS)/rtl.sum
	mkdir -p $(LOGS) $(REPORTS)
	$(ORFS) clean_synth
	$(ORFS) -j1 synth 2>&1 | tee $(LOGS)/synth.log > /dev/null || { tail -20 $(LOGS)/synth.log; exit 1; }
	python3 flow/synth_counts.py $(BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base/synth_stat.txt \
	    | tee $(REPORTS)/synth_counts.txt
	mkdir -p $(BUILD)/results
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/results/1_synth.v

# Own stages, each from the database of the one before
previous_floorplan := synth
previous_pads := floorplan
previous_macros := pads
previous_scan := macros
previous_grid := scan
previous_global_place := grid
previous_spares := global_place
previous_stitch := spares
previous_detail_place := stitch

$(DB)/synth.odb: $(SYNTH_ODB)
	@mkdir -p $(DB)
	cp $< $@

define stage_rules
$(STAMPS)/$(1).script.sum: FORCE
	$$(call stamp,flow/$(1).tcl flow/load.tcl $$(if $$(filter global_place detail_place,$(1)),$$(wildcard constraints/*.sdc)) \
	    $$(if $$(filter spares,$(1)),flow/spare_rows.tcl))

$(DB)/$(1).odb: $(STAMPS)/$(previous_$(1)).sum $(STAMPS)/$(1).script.sum
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	INPUT_DB=$(DB)/$(previous_$(1)).odb OUTPUT_DB=$$@ $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log > /dev/null \
	    || { tail -20 $(LOGS)/$(1).log; exit 1; }

$(STAMPS)/$(1).sum: $(DB)/$(1).odb
	$$(call stamp,$$<)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

$(STAMPS)/synth.sum: $(DB)/synth.odb

floorplan: $(DB)/grid.odb
place: $(DB)/detail_place.odb

# Timing of the placed design in every mode
timing: $(foreach mode,$(MODES),$(REPORTS)/timing_$(mode).txt)
$(REPORTS)/timing_%.txt: $(STAMPS)/detail_place.sum flow/timing.tcl $(wildcard constraints/*.sdc)
	MODE=$* INPUT_DB=$(DB)/detail_place.odb $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/timing_$*.log > /dev/null \
	    || { tail -20 $(LOGS)/timing_$*.log; exit 1; }

# Layout picture
picture: $(BUILD)/layout.png
$(BUILD)/layout.png: $(STAMPS)/detail_place.sum flow/picture.tcl flow/picture.py
	INPUT_DB=$(DB)/detail_place.odb DEF=$(BUILD)/detail_place.def $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/detail_place.def -rd png=$@ \
	    -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    >> $(LOGS)/picture.log 2>&1

# Floorplan and scan targets
check-floorplan: $(STAMPS)/detail_place.sum
	openroad -python -exit scripts/check_floorplan.py $(DB)/floorplan.odb $(DB)/detail_place.odb

# The same check on the routed layout: chains and latches after the tree, and
# no signal wire above Metal5
check-final-layout: $(STAMPS)/final.sum
	openroad -python -exit scripts/check_floorplan.py $(DB)/floorplan.odb $(RESULTS)/final.odb

# The same check on a placement with a rotated macro, two pads swapped, a
# signal wire on TopMetal1 and a revision pair broken
BAD_DB := $(BUILD)/bad_case.odb
$(BAD_DB): $(STAMPS)/detail_place.sum tests/cases/floorplan_bad.tcl
	INPUT_DB=$(DB)/detail_place.odb OUTPUT_DB=$@ $(OPENROAD) tests/cases/floorplan_bad.tcl > $(LOGS)/bad_case.log 2>&1
check-floorplan-bad: $(BAD_DB)
	openroad -python -exit scripts/check_floorplan.py $(DB)/floorplan.odb $(BAD_DB)
test-check-floorplan: $(BAD_DB)
	@if openroad -python -exit scripts/check_floorplan.py $(DB)/floorplan.odb $(BAD_DB) > $(LOGS)/bad_case_check.log 2>&1; then \
	    echo "check_floorplan passed a bad placement"; exit 1; fi
	@grep -q "^FAIL macro orientation" $(LOGS)/bad_case_check.log && grep -q "^FAIL pad order south" $(LOGS)/bad_case_check.log \
	    && grep -q "^FAIL signal wires" $(LOGS)/bad_case_check.log && grep -q "^FAIL revision pairs" $(LOGS)/bad_case_check.log
	@echo "check_floorplan fails the bad placement as it should:"
	@grep FAIL $(LOGS)/bad_case_check.log

# CI: the flow through placement, every mode's constraints, the floorplan check
ci-flow: place timing check-floorplan test-check-floorplan

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Own checks of targets that the sign-off command does not measure
include tests/checks.mk

# Reference model: the committed cases equal the generator's output
.PHONY: cases cases-check
cases:
	python3 -m model.cases
cases-check:
	python3 -m model.cases --check
	python3 -m model.verify

# A check that must fail on its bad input
define must_fail
	@if $(MAKE) --no-print-directory $(1) > $(CHECK_BUILD)/$(1).log 2>&1; then \
	    echo "$(1) passed a bad input"; exit 1; fi
	@echo "$(1) fails on its bad input as it should:"
	@grep -h "FAIL" $(CHECK_BUILD)/$(1).log | tail -3
endef

.PHONY: test-latency-bad test-reset-x-bad
test-latency-bad:
	@mkdir -p $(CHECK_BUILD)
	$(call must_fail,latency-bad)
test-reset-x-bad:
	@mkdir -p $(CHECK_BUILD)
	$(call must_fail,reset-x-bad)

# Continuous integration
SIGNOFF_CONFIG := signoff/scorodite_rsu.toml
CI_OUT := build/ci

.PHONY: test test-function test-early test-checks
test: test-function ci-flow test-early test-checks

# The function checks use their own cores; their results do not depend on the count
SIGNOFF_CORES ?= 8

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function

test-early: $(STAMPS)/detail_place.sum
	signoff run $(SIGNOFF_CONFIG) --early $(DB)/detail_place.odb -j $(NUM_CORES) --out $(CI_OUT)/early

test-checks: cases-check latency reset-x clock-race test-latency-bad test-reset-x-bad test-clock-race-bad

# Scan stitching and the back end (clock tree, routing, GDS)
-include flow/scan.mk
-include flow/backend.mk

# Simulations of the final netlist, and the own checks of the final layout
-include flow/signoff.mk
-include tests/netlist.mk
-include tests/receiver.mk
-include tests/rtl_netlist.mk

# Operating power from the workload's activity, and the review picture
-include flow/power.mk
-include flow/review.mk

# Sign-off: the flow from a clean checkout to GDS and the hand-off views, the
# sign-off command, then every own check. Each check runs even when one
# before it failed, and the target fails if any did.
SIGNOFF_OUT := build/signoff/full
OWN_CHECKS := check-floorplan test-check-floorplan test-check-chains check-final-layout scan-shift-final test-scan-shift-bad \
              test-scan-shift-final-bad netlist-checks clock-tree test-clock-tree-bad hold-buffers test-hold-buffers-bad \
              test-view-checks-bad \
              latency test-latency-bad reset-x test-reset-x-bad clock-race test-clock-race-bad cases-check

.PHONY: signoff signoff-run own-checks
signoff: gds views backend-timing
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) --record > $(CHECK_BUILD)/signoff_run.log 2>&1 || status=1; \
	cat $(CHECK_BUILD)/signoff_run.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(CHECK_BUILD)/own_$$check.log 2>&1; then \
	        echo "PASS $$check"; else echo "FAIL $$check (see $(CHECK_BUILD)/own_$$check.log)"; status=1; fi; \
	done; \
	exit $$status
