# Both benches on a copy of the RTL with two lanes (scripts/lanes2.py)

PYTHON ?= python3
LANES_OUT ?= build/lanes2
# Build threads, and runs side by side: 1 to 4
LANES_JOBS ?= 4
# Seconds for each run
LANES_TIMEOUT ?= 120

.PHONY: lanes2

lanes2:
	$(PYTHON) scripts/lanes2.py --out $(LANES_OUT) --jobs $(LANES_JOBS) --timeout $(LANES_TIMEOUT)
