# Isonoe-RPF build. Every result is rebuilt from committed files into build/.

BUILD ?= build
NUM_THREADS ?= 4
export BUILD NUM_THREADS

SIGNOFF_CONFIG = signoff/isonoe_rpf.toml

.PHONY: all test bench lock signoff clean

all: place

include $(sort $(wildcard mk/*.mk))

# CI entry point: lock, design and bench (mutants once listed), the flow through
# global placement, the early sign-off on the placed database and the floorplan check
test:
	tests/ci_checks.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

lock:
	signoff lock

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
