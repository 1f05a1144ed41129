# Record lines of every bench run on the RTL against the same runs on the netlists

# Reads the bench and gatesim logs of a sign-off run (SIGNOFF_OUT) and writes nothing.
# A run with --only bench,gatesim before layout has no final netlist, so give
# COMPARE_NETLISTS=synth there.
COMPARE_NETLISTS ?= synth final

.PHONY: rtl-netlist-compare
rtl-netlist-compare:
	python3 tests/rtl_netlist/compare_records.py $(SIGNOFF_OUT) $(addprefix --netlist ,$(COMPARE_NETLISTS))
