# Hand-off views of the final layout: GDS, LEF, Liberty, netlist, SPEF and SDC

# FINAL_RESULTS may name the results of another routed run, which must hold
# final.odb, final.gds, final.v, final_slow.spef and final_fast.spef.
FINAL_RESULTS ?= $(RESULTS)
FINAL_DB := $(FINAL_RESULTS)/final.odb
VIEWS ?= $(BUILD)/views
VIEW_STAMPS := $(VIEWS)/stamps
VIEW_CORNERS := slow typ fast
VIEW_NAME := $(VIEWS)/$(DESIGN_NAME)

# Libraries and parasitics of each corner
# The flow extracts slow and fast with the platform's nominal rules (see
# backend.mk), and typical is extracted here with the same rules.
corner_libs_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
corner_libs_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
corner_libs_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
RCX_TYP ?= $(PLATFORM_DIR)/rcx_patterns.rules
corner_spef_slow := $(FINAL_RESULTS)/final_slow.spef
corner_spef_typ := $(VIEW_NAME)_typ.spef
corner_spef_fast := $(FINAL_RESULTS)/final_fast.spef

VIEW_FILES := $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib $(VIEW_NAME)_$(corner).spef) \
              $(foreach mode,$(MODES),$(VIEW_NAME)_$(mode).sdc)

.PHONY: views
views: $(VIEW_FILES)

# Stamps of the final database and of the view script
ifeq ($(FINAL_RESULTS),$(RESULTS))
$(VIEW_STAMPS)/final.sum: $(STAMPS)/final.sum
endif
$(VIEW_STAMPS)/final.sum: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(FINAL_DB))

$(VIEW_STAMPS)/views.script.sum: FORCE
	@mkdir -p $(@D)
	$(call stamp,flow/views.tcl $(wildcard constraints/*.sdc))

VIEW_INPUTS := $(VIEW_STAMPS)/final.sum $(VIEW_STAMPS)/views.script.sum
VIEW_SESSION = INPUT_DB=$(FINAL_DB) OUTPUT=$@ $(OPENROAD) flow/views.tcl

# Files the flow wrote
$(VIEW_NAME).gds: $(FINAL_RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NAME).v: $(VIEW_STAMPS)/final.sum
	cp $(FINAL_RESULTS)/final.v $@

$(VIEW_NAME)_slow.spef $(VIEW_NAME)_fast.spef: $(VIEW_NAME)_%.spef: $(VIEW_STAMPS)/final.sum
	cp $(FINAL_RESULTS)/final_$*.spef $@

# Views written from the final database, one session each
$(VIEW_NAME)_typ.spef: $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	VIEW=spef LIBERTY="$(corner_libs_typ)" RCX_RULES=$(RCX_TYP) $(VIEW_SESSION) 2>&1 \
	    | tee $(LOGS)/views_spef_typ.log > /dev/null || { tail -20 $(LOGS)/views_spef_typ.log; exit 1; }

$(VIEW_NAME).lef: $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	VIEW=lef $(VIEW_SESSION) 2>&1 | tee $(LOGS)/views_lef.log > /dev/null || { tail -20 $(LOGS)/views_lef.log; exit 1; }

# Timing model of each corner in functional mode
# With several corners in one session the fast model would get the slow
# corner's delays.
$(VIEW_NAME)_%.lib: $(VIEW_INPUTS) $(VIEW_NAME)_%.spef
	@mkdir -p $(LOGS)
	VIEW=lib CORNER=$* LIBERTY="$(corner_libs_$*)" SPEF=$(VIEW_NAME)_$*.spef SDC=constraints/func.sdc $(VIEW_SESSION) 2>&1 \
	    | tee $(LOGS)/views_lib_$*.log > /dev/null || { tail -20 $(LOGS)/views_lib_$*.log; exit 1; }

# Constraints of each mode as one flat file on the final netlist
$(VIEW_NAME)_%.sdc: $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	VIEW=sdc LIBERTY="$(corner_libs_slow)" SDC=constraints/$*.sdc $(VIEW_SESSION) 2>&1 \
	    | tee $(LOGS)/views_sdc_$*.log > /dev/null || { tail -20 $(LOGS)/views_sdc_$*.log; exit 1; }
