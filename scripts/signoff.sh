#!/usr/bin/env bash
# Builds both levels from their sources to GDS, runs sign-off at each level with its figures recorded in
# runs/signoff.csv, and the project's own checks. The release bars (make release-bars) come after it,
# on the same build: they compare each level's figures with the record that this run writes, and
# sign-off refuses --release together with --record.
#
# The top's layout needs only the partition's views, so the partition's sign-off and own checks run
# beside it on the cores that the layout leaves (the layout stages use 12 threads, flow/blocks/*/setup.tcl).
# The top's sign-off waits for the partition's, whose run its levels check reads. The top's own
# checks run beside it, except flat timing and the power ratio, which read its netlist and parasitics
# and follow it.
set -uo pipefail
cd "$(dirname "$0")/.."
STEP_DIR=build/signoff_steps
mkdir -p $STEP_DIR
rm -f $STEP_DIR/*.result
source scripts/steps.sh
side_cores=${SIGNOFF_SIDE_CORES:-3}
top_cores=${SIGNOFF_CORES:-11}
start=$SECONDS

# partition layout, then its sign-off and checks in a lane of their own
step layout-partition make finish views handoff BLOCK=mwl_partition
partition_lane() {
  step signoff-partition signoff run signoff/mwl_partition.toml -j $side_cores --record
  touch $STEP_DIR/signoff-partition.done
  step scan-mwl_partition make check-scan BLOCK=mwl_partition SIM_THREADS=$side_cores
  step reset-x-mwl_partition make check-reset-x BLOCK=mwl_partition
  step slvt-mwl_partition make check-slvt BLOCK=mwl_partition
  step channels-mwl_partition make check-channels BLOCK=mwl_partition
  step floorplan-partition make check-floorplan BLOCK=mwl_partition
  step rc-correlation make check-rc
  step stage-wns make check-stage-wns
  step scan-check-fails make check-scan-bad BLOCK=mwl_partition SIM_THREADS=$side_cores
  step reset-x-check-fails make check-reset-x-bad BLOCK=mwl_partition
  step slvt-check-fails make check-slvt-bad BLOCK=mwl_partition
  step channels-check-fails make check-channels-bad BLOCK=mwl_partition
  step floorplan-check-fails make check-floorplan-bad BLOCK=mwl_partition
  step rc-check-fails make check-rc-bad
  step stage-wns-check-fails make check-stage-wns-bad
}
rm -f $STEP_DIR/signoff-partition.done
partition_lane > $STEP_DIR/partition_lane.out 2>&1 &
partition_pid=$!

# top layout
step layout-top make finish handoff build/mwl_top/mwl_top.sources.toml BLOCK=mwl_top
echo "layouts done at $((SECONDS - start)) s"

# top checks that read only the build, in a lane of their own beside the top's sign-off
top_lane() {
  step scan-mwl_top make check-scan BLOCK=mwl_top SIM_THREADS=2
  step reset-x-mwl_top make check-reset-x BLOCK=mwl_top
  step slvt-mwl_top make check-slvt BLOCK=mwl_top
  step channels-mwl_top make check-channels BLOCK=mwl_top
  step floorplan-top make check-floorplan-top DB=build/mwl_top/final.odb
  step handoff-readback make check-handoff
  step cdc-snapshot make check-cdc-snapshot
  step floorplan-top-check-fails make check-floorplan-top-bad DB=build/mwl_top/final.odb
  step handoff-check-fails make check-handoff-bad
  step cdc-snapshot-check-fails make check-cdc-snapshot-bad
}
top_lane > $STEP_DIR/top_lane.out 2>&1 &
top_pid=$!

# the top's levels check reads the partition's run
while [ ! -f $STEP_DIR/signoff-partition.done ] && kill -0 $partition_pid 2>/dev/null; do
  sleep 30
done
step signoff-top signoff run signoff/mwl_top.toml -j $top_cores --record
# the top's stage WNS against the run just made
top_stages="STAGE_REPORTS=build/mwl_top STAGE_SIGNOFF=build/signoff/mwl_top/report.json"
step stage-wns-top make check-stage-wns $top_stages STAGE_LAYOUT=build/mwl_top/final.odb
step stage-wns-top-check-fails make check-stage-wns-bad $top_stages STAGE_OUT=build/checks/stage_wns_top

# flat timing and the power ratio read the netlist and parasitics that the top's sign-off writes
step flat-timing make check-flat-timing
step power-ratio make check-power-ratio
step flat-timing-check-fails make check-flat-timing-bad
step power-ratio-check-fails make check-power-ratio-bad

wait $partition_pid
wait $top_pid
cat $STEP_DIR/partition_lane.out $STEP_DIR/top_lane.out
echo "make signoff: $((SECONDS - start)) s of wall time"
summary signoff
