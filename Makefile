SHELL := /bin/bash
THREADS ?= 4
SIGNOFF_CORES ?= 4

.PHONY: all ci test lock bench bench-mwl_partition bench-mwl_top early signoff release-bars

all: ci

include flow/flow.mk
include model/model.mk
include scripts/layout_checks.mk
include scripts/sim_checks.mk
include scripts/power_checks.mk
include scripts/timing_checks.mk
include scripts/handoff.mk
include scripts/pictures.mk

lock:
	signoff lock

# sources, benches, coverage and mutants of one level
bench-mwl_partition bench-mwl_top:
	signoff run signoff/$(@:bench-%=%).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/$(@:bench-%=%).bench

bench: bench-mwl_partition bench-mwl_top

# constraints and taps before routing: the placed database where there is one, else the netlist
EARLY_INPUT = $(if $(filter mwl_partition,$(BLOCK)),$(BLOCK_DIR)/placed.odb,$(BLOCK_DIR)/synth.v)

# signoff looks for a level's own early run under build/signoff/NAME.early, so this one has a folder of its own
early: $(EARLY_INPUT)
	rm -rf build/signoff/$(BLOCK).ci_early
	signoff run signoff/$(BLOCK).toml --early $(EARLY_INPUT) -j $(SIGNOFF_CORES) --out build/signoff/$(BLOCK).ci_early

test ci:
	scripts/ci.sh

# Every level from its sources to GDS, signoff at each level, the partition first, since the top's
# check of its levels reads the partition's own run, and then the project's own checks.
signoff:
	scripts/signoff.sh

# the release bars on the build that make signoff left: nothing open, and every figure within the bounds
# of the record that its sign-off runs wrote
release-bars:
	signoff run signoff/mwl_partition.toml --release -j $(SIGNOFF_CORES) --out build/signoff/mwl_partition.release
	signoff run signoff/mwl_top.toml --release -j $(SIGNOFF_CORES) --out build/signoff/mwl_top.release
