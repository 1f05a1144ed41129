# Own checks of targets that the sign-off command does not measure

CHECK_BUILD := build/checks

.PHONY: latency latency-bad reset-x reset-x-bad clock-race clock-race-bad test-clock-race-bad

# Latency from the ADC pins to every element's mixer output
latency:
	python3 tests/latency/run_latency.py --out $(CHECK_BUILD)/latency

# The same check on a copy of the RTL with one more register stage in one element
latency-bad:
	rm -rf $(CHECK_BUILD)/latency-bad
	mkdir -p $(CHECK_BUILD)/latency-bad/source
	cp -r rtl $(CHECK_BUILD)/latency-bad/source/
	patch -s -p1 -d $(CHECK_BUILD)/latency-bad/source < tests/latency/extra_stage.patch
	python3 tests/latency/run_latency.py --source $(CHECK_BUILD)/latency-bad/source --out $(CHECK_BUILD)/latency-bad/run

# No control output unknown after reset, four-state in Icarus.
# RESET_X_FILES replaces design.json's file list, for example with a netlist.
RESET_X_FILES ?=

reset-x:
	python3 tests/reset_x/run_reset_x.py --out $(CHECK_BUILD)/reset_x $(if $(RESET_X_FILES),--files $(RESET_X_FILES))

# The same check on a copy of the RTL in which rst_n misses the rpt_valid register
reset-x-bad:
	rm -rf $(CHECK_BUILD)/reset-x-bad
	mkdir -p $(CHECK_BUILD)/reset-x-bad/source
	cp -r rtl $(CHECK_BUILD)/reset-x-bad/source/
	patch -s -p1 -d $(CHECK_BUILD)/reset-x-bad/source < tests/reset_x/valid_without_reset.patch
	python3 tests/reset_x/run_reset_x.py --source $(CHECK_BUILD)/reset-x-bad/source --out $(CHECK_BUILD)/reset-x-bad/run

# No register on a clock made by a register samples a register of that clock's source tree
clock-race:
	python3 tests/clock_race/check_clock_race.py --out $(CHECK_BUILD)/clock_race

# The same check on a small module whose divided clock samples a core_clk register
clock-race-bad:
	python3 tests/clock_race/check_clock_race.py --files rtl/lib/rsu_clk_buf.v tests/clock_race/divided_clock_read.v \
	    --top divided_clock_read --out $(CHECK_BUILD)/clock_race/bad

# must_fail is defined in the Makefile, after this file is included
test-clock-race-bad:
	@mkdir -p $(CHECK_BUILD)
	$(call must_fail,clock-race-bad)
