# Scan shift test on the stitched and placed netlist

SCAN_NETLIST := $(BUILD)/results/detail_place.v
SCAN_ORDER := $(REPORTS)/scan_order.txt

.PHONY: scan-shift scan-shift-bad test-scan-shift-bad

$(SCAN_NETLIST): $(STAMPS)/detail_place.sum tests/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@) $(LOGS)
	INPUT_DB=$(DB)/detail_place.odb NETLIST=$@ $(OPENROAD) tests/scan_shift/write_netlist.tcl > $(LOGS)/scan_netlist.log 2>&1

scan-shift: $(SCAN_NETLIST)
	python3 tests/scan_shift/run_scan_shift.py --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) --out $(CHECK_BUILD)/scan_shift

# The same test on a copy of the netlist in which chain 3 bypasses one flop
scan-shift-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECK_BUILD)/scan_shift_bad
	python3 tests/scan_shift/break_chain.py --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) --chain 3 \
	    --out $(CHECK_BUILD)/scan_shift_bad/netlist.v
	python3 tests/scan_shift/run_scan_shift.py --netlist $(CHECK_BUILD)/scan_shift_bad/netlist.v --order $(SCAN_ORDER) \
	    --out $(CHECK_BUILD)/scan_shift_bad

test-scan-shift-bad:
	@mkdir -p $(CHECK_BUILD)
	@if $(MAKE) --no-print-directory scan-shift-bad > $(CHECK_BUILD)/scan_shift_bad.log 2>&1; then \
	    echo "scan-shift passed a broken chain"; exit 1; fi
	@if ! grep -q "^FAIL chain 3:" $(CHECK_BUILD)/scan_shift_bad.log \
	    || [ $$(grep -c "^PASS chain [0-7]:" $(CHECK_BUILD)/scan_shift_bad.log) -ne 7 ]; then \
	    echo "scan-shift-bad did not fail on chain 3 alone:"; grep -E "^(PASS|FAIL)" $(CHECK_BUILD)/scan_shift_bad.log; exit 1; fi
	@echo "scan-shift fails the broken chain as it should:"
	@grep -E "^(break_chain|FAIL)" $(CHECK_BUILD)/scan_shift_bad.log

# check_floorplan on chains with a lockup latch taken out and a scan flop without scan_en
CHAINS_BAD_DB := $(BUILD)/chains_bad.odb
$(CHAINS_BAD_DB): $(STAMPS)/detail_place.sum tests/cases/chains_bad.tcl
	INPUT_DB=$(DB)/detail_place.odb OUTPUT_DB=$@ $(OPENROAD) tests/cases/chains_bad.tcl > $(LOGS)/chains_bad.log 2>&1

.PHONY: test-check-chains
test-check-chains: $(CHAINS_BAD_DB)
	@if openroad -python -exit scripts/check_floorplan.py $(DB)/floorplan.odb $(CHAINS_BAD_DB) > $(LOGS)/chains_bad_check.log 2>&1; then \
	    echo "check_floorplan passed bad chains"; exit 1; fi
	@grep -q "^FAIL lockup latches" $(LOGS)/chains_bad_check.log && grep -q "^FAIL scan enable" $(LOGS)/chains_bad_check.log \
	    && grep -q "scan-in latch is not at its head" $(LOGS)/chains_bad_check.log
	@echo "check_floorplan fails the bad chains as it should:"
	@grep FAIL $(LOGS)/chains_bad_check.log

ci-flow: test-check-chains
