#!/usr/bin/env bash
# run.sh BLOCK NETLIST PARTITION_NETLIST FOLDER
set -uo pipefail
block=$1
netlist=$2
partition=$3
folder=$4
here=$(cd "$(dirname "$0")" && pwd)
threads=${SIM_THREADS:-3}
start=$SECONDS

fail() {
  echo "FAIL scan_shift_simulation $block: $*"
  exit 1
}

# netlists
[ -f "$netlist" ] || fail "no netlist $netlist"
netlists=("$netlist")
trace_partition=()
if [ "$block" = mwl_top ]; then
  [ -f "$partition" ] || fail "no partition netlist $partition"
  netlists+=("$partition")
  trace_partition=(--partition "$partition")
  width=72
else
  width=8
fi
rm -rf "$folder"
mkdir -p "$folder"
netlist=$(realpath "$netlist")
for index in "${!netlists[@]}"; do
  netlists[$index]=$(realpath "${netlists[$index]}")
done

# cell models from the Liberty functions
message=$(bash "$here/cell_models.sh" "$folder/cells.v") || fail "$message"
message=$(python3 "$here/chains.py" models "${netlists[@]/#/--netlist=}" --models "$folder/cells.v" \
  --external fakeram_256x128 --external fakeram7_128x64 --out "$folder/extra.v" 2>&1) || fail "$message"

# chains from the netlist
python3 "$here/chains.py" trace --block "$block" --netlist "$netlist" "${trace_partition[@]}" \
  --models "$folder/cells.v" --models "$folder/extra.v" \
  --out "$folder/chains.json" --instance "$folder/dut.vh" > "$folder/trace.log" 2>&1 ||
  { tail -n 5 "$folder/trace.log"; fail "chain trace stopped (see $folder/trace.log)"; }
cycles=$(python3 -c "import json, sys; print(2 * max(c['length'] for c in json.load(open(sys.argv[1]))['chains']) + 512)" "$folder/chains.json")

# The C++ is built at -O0: the run takes seconds, and the build at -Os took twice as long.
# At the top the partition is built once as a hierarchical block, because
# Verilator took over 15 minutes on the eight copies flattened.
hierarchy=()
if [ "$block" = mwl_top ]; then
  printf '`verilator_config\nhier_block -module "mwl_partition"\n' > "$folder/hierarchy.vlt"
  hierarchy=(--hierarchical "$folder/hierarchy.vlt")
fi
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_tb -DSCAN_WIDTH=$width -I"$folder" --Mdir "$folder/obj" "${hierarchy[@]}" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$here/scan_tb.sv" "${netlists[@]}" "$folder/cells.v" "$folder/extra.v" "$here/macros.v" \
  > "$folder/build.log" 2>&1 ||
  { tail -n 20 "$folder/build.log"; fail "verilator build failed (see $folder/build.log)"; }

(cd "$folder" && timeout 600 ./obj/Vscan_tb +cycles=$cycles > run.log 2>&1) ||
  { tail -n 20 "$folder/run.log"; fail "simulation failed (see $folder/run.log)"; }
rm -rf "$folder/obj"

python3 "$here/judge.py" --chains "$folder/chains.json" --stream "$folder/stream.txt" \
  --seconds ", $((SECONDS - start)) s" | tee "$folder/judge.log"
exit "${PIPESTATUS[0]}"
