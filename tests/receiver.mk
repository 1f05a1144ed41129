# Frame losses of the receiver datapath over seeded burst streams

RECEIVER_RTL ?= rtl
RECEIVER_JOBS ?= 4
RECEIVER_ARGS ?=

.PHONY: receiver-stats
receiver-stats:
	python3 tests/receiver/run_stats.py --rtl $(RECEIVER_RTL) --jobs $(RECEIVER_JOBS) \
	    --out $(CHECK_BUILD)/receiver $(RECEIVER_ARGS)
