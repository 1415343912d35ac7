#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

STEP_DIR=build/ci
source scripts/steps.sh

step lock signoff lock

# sources, benches and mutants, and the counter crossing alone
sources() {
  step bench-partition make bench-mwl_partition SIGNOFF_CORES=4
  step bench-top make bench-mwl_top SIGNOFF_CORES=8
  step cdc-snapshot make check-cdc-snapshot
  step cdc-snapshot-check-fails make check-cdc-snapshot-bad
}

# partition through global placement, then the top from its netlist, on partition views written from
# the placed partition
layout() {
  step place-partition make place BLOCK=mwl_partition THREADS=6
  step early-partition make early BLOCK=mwl_partition SIGNOFF_CORES=2
  step floorplan-partition make check-floorplan BLOCK=mwl_partition THREADS=2
  step floorplan-check-fails make check-floorplan-bad BLOCK=mwl_partition THREADS=2
  step flow-gate-fails make flow-cases BLOCK=mwl_partition THREADS=2
  step slvt-partition make check-slvt BLOCK=mwl_partition DB=build/mwl_partition/placed.odb
  step slvt-check-fails make check-slvt-bad BLOCK=mwl_partition DB=build/mwl_partition/placed.odb
  step channels-partition make check-channels BLOCK=mwl_partition DB=build/mwl_partition/placed.odb
  step channels-check-fails make check-channels-bad BLOCK=mwl_partition DB=build/mwl_partition/placed.odb
  step synth-top make synth BLOCK=mwl_top VIEW_STAGE=placed
  step early-top make early BLOCK=mwl_top VIEW_STAGE=placed SIGNOFF_CORES=2
  step reset-x-partition make check-reset-x BLOCK=mwl_partition RESET_NETLIST=build/mwl_partition/synth.v
  step reset-x-top make check-reset-x BLOCK=mwl_top VIEW_STAGE=placed \
    RESET_NETLIST=build/mwl_top/synth.v PARTITION_RESET_NETLIST=build/mwl_partition/synth.v
  step reset-x-check-fails make check-reset-x-bad BLOCK=mwl_partition
}

sources &
layout &
wait

summary ci
