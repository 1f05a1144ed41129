# Simulations of the final netlist with the kit's cell, pad and SRAM models

# Netlist of the routed run that the hand-off views come from, else of this build
BIST_NETLIST ?= $(or $(FINAL_RESULTS),$(RESULTS))/final.v
RESET_X_NETLIST ?= $(BIST_NETLIST)
NETLIST_JOBS ?= 4

.PHONY: bist-netlist bist-netlist-bad test-bist-netlist-bad reset-x-netlist reset-x-netlist-bad \
        test-reset-x-netlist-bad netlist-checks

# One after another, because the BIST runs already take NETLIST_JOBS cores
netlist-checks: bist-netlist test-bist-netlist-bad reset-x-netlist test-reset-x-netlist-bad
.NOTPARALLEL: netlist-checks

# BIST on clean macro models, then a stuck bit in each macro in turn
bist-netlist:
	python3 tests/bist_netlist/run_bist_netlist.py --netlist $(BIST_NETLIST) --jobs $(NETLIST_JOBS) \
	    --out $(CHECK_BUILD)/bist_netlist

# The clean expectation on models with a bit stuck in buffer 6
bist-netlist-bad:
	python3 tests/bist_netlist/run_bist_netlist.py --netlist $(BIST_NETLIST) --bad --out $(CHECK_BUILD)/bist_netlist_bad

test-bist-netlist-bad:
	@mkdir -p $(CHECK_BUILD)
	$(call must_fail,bist-netlist-bad)
	@if ! grep -q "^FAIL bad: macro 6 (buffer 6) logged address 100 bit 12 count 3, expected no failure" \
	        $(CHECK_BUILD)/bist-netlist-bad.log \
	    || [ $$(grep -c "^FAIL bad: macro [0-9] (" $(CHECK_BUILD)/bist-netlist-bad.log) -ne 1 ]; then \
	    echo "bist-netlist-bad did not fail on buffer 6 alone"; exit 1; fi

# No control output unknown after reset
# A netlist run takes about a minute alone, so it gets a longer time-out
# than the RTL run for when the BIST runs share the machine.
reset-x-netlist:
	python3 tests/reset_x/run_reset_x.py --files $(RESET_X_NETLIST) tests/bist_netlist/bondpad_70x70.v \
	    --timeout 900 --out $(CHECK_BUILD)/reset_x_netlist

# The same check on a copy of the netlist in which the rpt_valid flop has no
# reset. Its unknown value also reaches rpt_last through the port logic.
reset-x-netlist-bad:
	@mkdir -p $(CHECK_BUILD)/reset_x_netlist_bad
	python3 tests/bist_netlist/unreset_output.py --netlist $(RESET_X_NETLIST) --port rpt_valid \
	    --out $(CHECK_BUILD)/reset_x_netlist_bad/netlist.v
	python3 tests/reset_x/run_reset_x.py --files $(CHECK_BUILD)/reset_x_netlist_bad/netlist.v \
	    tests/bist_netlist/bondpad_70x70.v --timeout 900 --out $(CHECK_BUILD)/reset_x_netlist_bad

test-reset-x-netlist-bad:
	@mkdir -p $(CHECK_BUILD)
	$(call must_fail,reset-x-netlist-bad)
	@if ! grep -q "^RESET-X rpt_valid unknown in" $(CHECK_BUILD)/reset-x-netlist-bad.log \
	    || [ $$(grep -c -E "^RESET-X (rpt_clk|ring_out|tap_tdo) known throughout" \
	            $(CHECK_BUILD)/reset-x-netlist-bad.log) -ne 3 ]; then \
	    echo "reset-x-netlist-bad did not fail on rpt_valid"; exit 1; fi
