# Back end: clock tree, routing, finish, GDS and the routed timing reports

RESULTS := $(BUILD)/results
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# Extraction rules of sign-off: the kit's OpenRCX rules, scaled per corner in
# extract_signoff_corners (flow/backend.tcl)
export RCX_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RESULTS

# Global routing must end without overflow and with setup no worse than this
# at the slow corner, or detailed routing does not start
export GROUTE_SETUP_LIMIT ?= -0.3

.PHONY: cts hold groute decap route finish gds backend-timing backend-picture backend

previous_cts := detail_place

$(STAMPS)/backend.sum: FORCE
	$(call stamp,flow/backend.tcl flow/load.tcl $(wildcard constraints/*.sdc))

$(eval $(call stage_rules,cts))
$(DB)/cts.odb: $(STAMPS)/backend.sum

# Hold repair in the test modes, one session a mode, then functional hold at
# the fast corner alone
# The bist mode has the functional constraints, which the tree stage repaired.
# With both corners loaded the divided report clock takes the slow corner's
# latency up to its divider at the fast one too, so the report port's hold is
# judged and repaired in a session with only the fast corner.
$(STAMPS)/hold.script.sum: FORCE
	$(call stamp,flow/hold.tcl flow/load.tcl flow/backend.tcl $(wildcard constraints/*.sdc))

previous_hold_capture := cts
previous_hold_shift := hold_capture
previous_hold_fast := hold_shift
define hold_rules
$(DB)/hold_$(1).odb: $(STAMPS)/$(previous_hold_$(1)).sum $(STAMPS)/hold.script.sum
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	MODE=$(hold_mode_$(1)) $(hold_corners_$(1)) INPUT_DB=$(DB)/$(previous_hold_$(1)).odb OUTPUT_DB=$$@ $(OPENROAD) flow/hold.tcl 2>&1 \
	    | tee $(LOGS)/hold_$(1).log > /dev/null || { tail -20 $(LOGS)/hold_$(1).log; exit 1; }

$(STAMPS)/hold_$(1).sum: $(DB)/hold_$(1).odb
	$$(call stamp,$$<)
endef
hold_mode_capture := capture
hold_mode_shift := shift
hold_mode_fast := func
hold_corners_fast := LOAD_CORNERS=fast
$(foreach step,capture shift fast,$(eval $(call hold_rules,$(step))))

# Global and detailed routing share one script
$(STAMPS)/route.script.sum: FORCE
	$(call stamp,flow/route.tcl flow/load.tcl)

$(DB)/groute.odb: $(STAMPS)/hold_fast.sum $(STAMPS)/route.script.sum $(STAMPS)/backend.sum
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	ROUTE_STEP=global INPUT_DB=$(DB)/hold_fast.odb OUTPUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 \
	    | tee $(LOGS)/groute.log > /dev/null || { tail -20 $(LOGS)/groute.log; exit 1; }

$(STAMPS)/groute.sum: $(DB)/groute.odb
	$(call stamp,$<)

# Decoupling cells in the free sites between global and detailed routing
$(STAMPS)/decap.script.sum: FORCE
	$(call stamp,flow/decap.tcl)

$(DB)/decap.odb: $(STAMPS)/groute.sum $(STAMPS)/decap.script.sum $(STAMPS)/backend.sum
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	INPUT_DB=$(DB)/groute.odb OUTPUT_DB=$@ $(OPENROAD) flow/decap.tcl 2>&1 \
	    | tee $(LOGS)/decap.log > /dev/null || { tail -20 $(LOGS)/decap.log; exit 1; }

$(STAMPS)/decap.sum: $(DB)/decap.odb
	$(call stamp,$<)

$(DB)/route.odb: $(STAMPS)/decap.sum $(STAMPS)/route.script.sum $(STAMPS)/backend.sum
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	ROUTE_STEP=detailed INPUT_DB=$(DB)/decap.odb OUTPUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 \
	    | tee $(LOGS)/route.log > /dev/null || { tail -20 $(LOGS)/route.log; exit 1; }

$(STAMPS)/route.sum: $(DB)/route.odb
	$(call stamp,$<)

# ECO on the routed database, one session a step: the core_clk tree's
# balance at the slow corner, routed at once so that every later step times
# the clock on wires; then slew, capacitance and fanout with both corners,
# func and capture setup at the slow corner alone, hold of each mode at the
# fast corner alone (bist has the functional constraints), then legalization
# of the changed cells and incremental routing. Each repair step first
# extracts its input in a session that writes no database.
$(STAMPS)/eco.script.sum: FORCE
	$(call stamp,flow/eco.tcl flow/load.tcl flow/backend.tcl $(wildcard constraints/*.sdc))

eco_steps := clock design setup_func setup_capture hold_func hold_shift hold_capture
previous_eco_clock := route
previous_eco_design := eco_clock_route
eco_settings_clock := ECO_STEP=clock MODE=func LOAD_CORNERS=slow
previous_eco_setup_func := eco_design
previous_eco_setup_capture := eco_setup_func
previous_eco_hold_func := eco_setup_capture
previous_eco_hold_shift := eco_hold_func
previous_eco_hold_capture := eco_hold_shift
eco_settings_design := ECO_STEP=design
eco_settings_setup_func := ECO_STEP=setup MODE=func LOAD_CORNERS=slow
eco_settings_setup_capture := ECO_STEP=setup MODE=capture LOAD_CORNERS=slow
eco_settings_hold_func := ECO_STEP=hold MODE=func LOAD_CORNERS=fast
eco_settings_hold_shift := ECO_STEP=hold MODE=shift LOAD_CORNERS=fast
eco_settings_hold_capture := ECO_STEP=hold MODE=capture LOAD_CORNERS=fast
define eco_rules
$(DB)/eco_$(1).odb: $(STAMPS)/$(previous_eco_$(1)).sum $(STAMPS)/eco.script.sum $(STAMPS)/backend.sum
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	$(eco_settings_$(1)) ECO_STEP=extract INPUT_DB=$(DB)/$(previous_eco_$(1)).odb OUTPUT_DB=$$@ $(OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(LOGS)/eco_$(1)_extract.log > /dev/null || { tail -20 $(LOGS)/eco_$(1)_extract.log; exit 1; }
	$(eco_settings_$(1)) INPUT_DB=$(DB)/$(previous_eco_$(1)).odb OUTPUT_DB=$$@ $(OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(LOGS)/eco_$(1).log > /dev/null || { tail -20 $(LOGS)/eco_$(1).log; exit 1; }

$(STAMPS)/eco_$(1).sum: $(DB)/eco_$(1).odb
	$$(call stamp,$$<)
endef
$(foreach step,$(eco_steps),$(eval $(call eco_rules,$(step))))

$(DB)/eco_clock_route.odb: $(STAMPS)/eco_clock.sum $(STAMPS)/eco.script.sum
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	ECO_STEP=route ROUTE_NAME=eco_clock INPUT_DB=$(DB)/eco_clock.odb OUTPUT_DB=$@ $(OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(LOGS)/eco_clock_route.log > /dev/null || { tail -20 $(LOGS)/eco_clock_route.log; exit 1; }

$(STAMPS)/eco_clock_route.sum: $(DB)/eco_clock_route.odb
	$(call stamp,$<)

$(DB)/eco.odb: $(STAMPS)/eco_hold_capture.sum $(STAMPS)/eco.script.sum
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	ECO_STEP=route INPUT_DB=$(DB)/eco_hold_capture.odb OUTPUT_DB=$@ $(OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(LOGS)/eco.log > /dev/null || { tail -20 $(LOGS)/eco.log; exit 1; }

$(STAMPS)/eco.sum: $(DB)/eco.odb
	$(call stamp,$<)

.PHONY: eco
eco: $(DB)/eco.odb

# Fill, checks and hand-off files of the ECO's database into final.odb and $(RESULTS)
$(STAMPS)/final.script.sum: FORCE
	$(call stamp,flow/finish.tcl flow/load.tcl)

$(DB)/final.odb: $(STAMPS)/eco.sum $(STAMPS)/final.script.sum $(STAMPS)/backend.sum
	@mkdir -p $(DB) $(LOGS) $(REPORTS) $(RESULTS)
	INPUT_DB=$(DB)/eco.odb OUTPUT_DB=$@ $(OPENROAD) flow/finish.tcl 2>&1 \
	    | tee $(LOGS)/finish.log > /dev/null || { tail -20 $(LOGS)/finish.log; exit 1; }

$(STAMPS)/final.sum: $(DB)/final.odb
	$(call stamp,$<)

cts: $(DB)/cts.odb
hold: $(DB)/hold_fast.odb
groute: $(DB)/groute.odb
decap: $(DB)/decap.odb
route: $(DB)/route.odb
finish: $(DB)/final.odb

# GDS: stream, seal ring, the kit's metal fill, then our own fill
# The seal ring follows the die outline of the DEF. The kit's Activ and
# GatPoly fill does not finish in half an hour on this die, so flow/fill.py
# places them, with cell outlines as keep-out, and tops up thin metal tiles.
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
GDS_WORK := $(BUILD)/gds

gds: $(RESULTS)/final.gds
$(RESULTS)/final.gds: $(STAMPS)/final.sum flow/gds.py flow/fill.py
	@mkdir -p $(LOGS) $(GDS_WORK)
	klayout -zz -r flow/gds.py -rd def_file=$(RESULTS)/final.def -rd gds_file=$(GDS_WORK)/stream.gds \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    -rd cell_gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd top=$(DESIGN_NAME) \
	    > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	side=$$(awk '/^DIEAREA/ {printf "%.3f", $$7 / 1000; exit}' $(RESULTS)/final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	    -rd input=$(GDS_WORK)/stream.gds -rd output=$(GDS_WORK)/sealed.gds \
	    >> $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(GDS_WORK)/metal_fill.gds -rd no_activ \
	    $(GDS_WORK)/sealed.gds >> $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	klayout -zz -r flow/fill.py -rd input=$(GDS_WORK)/metal_fill.gds -rd output=$(GDS_WORK)/filled.gds \
	    -rd threads=$(NUM_CORES) >> $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	mv $(GDS_WORK)/filled.gds $@

# Routed timing in every mode at the three sign-off corners, from the extracted SPEF
CORNER_LIST := slow typ fast
backend-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNER_LIST),$(REPORTS)/routed_timing_$(mode)_$(corner).txt))
$(REPORTS)/routed_timing_%.txt: $(STAMPS)/final.sum flow/routed_timing.tcl $(wildcard constraints/*.sdc)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) INPUT_DB=$(DB)/final.odb \
	    $(OPENROAD) flow/routed_timing.tcl 2>&1 | tee $(LOGS)/routed_timing_$*.log > /dev/null \
	    || { tail -20 $(LOGS)/routed_timing_$*.log; exit 1; }

# Layout picture of the routed design
backend-picture: $(BUILD)/layout_routed.png
$(BUILD)/layout_routed.png: $(STAMPS)/final.sum flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(RESULTS)/final.def -rd png=$@ \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    > $(LOGS)/picture_routed.log 2>&1

backend: gds backend-timing backend-picture
