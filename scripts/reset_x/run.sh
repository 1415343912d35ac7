#!/usr/bin/env bash
# run.sh BLOCK FOLDER RTL_FOLDER [NETLIST [PARTITION_NETLIST]]
set -uo pipefail
block=$1
folder=$2
rtl=$3
netlist=${4:-}
partition=${5:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
start=$SECONDS

fail() {
  echo "FAIL reset_x_simulation $block: $*"
  exit 1
}

define=()
if [ "$block" = mwl_top ]; then
  define=(-DRESET_TOP)
fi
netlists=()
if [ -n "$netlist" ]; then
  netlists=("$netlist")
  [ "$block" = mwl_top ] && netlists+=("$partition")
fi
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing netlist $file"
done
rm -rf "$folder"
mkdir -p "$folder"

# macro models
# Icarus cannot parse the edge-sensitive paths in the kit model's specify
# block, so a copy without that block is read.
sed '/^\s*specify/,/^\s*endspecify/d' "$platform/verilog/fakeram_256x128.v" > "$folder/fakeram_256x128.v" ||
  fail "no model of fakeram_256x128 under $platform/verilog"
grep -q "module fakeram_256x128" "$folder/fakeram_256x128.v" || fail "no model of fakeram_256x128"
macros=("$folder/fakeram_256x128.v" "$root/tb/fakeram7_128x64.v")

# simulate SOURCE_LABEL FILES...
simulate() {
  local label=$1
  shift
  iverilog -g2012 "${define[@]}" -I"$rtl" -s reset_x_tb -o "$folder/$label.vvp" "$here/reset_x_tb.sv" "$@" \
    > "$folder/$label.compile.log" 2>&1 || {
    tail -n 20 "$folder/$label.compile.log"
    fail "$label does not compile (see $folder/$label.compile.log)"
  }
  timeout 1200 vvp -n "$folder/$label.vvp" > "$folder/$label.log" 2>&1 || {
    tail -n 20 "$folder/$label.log"
    fail "$label simulation stopped (see $folder/$label.log)"
  }
  local result
  result=$(grep '^RESULT' "$folder/$label.log") || fail "$label simulation printed no result (see $folder/$label.log)"
  grep '^UNKNOWN' "$folder/$label.log" | head -n 10
  read -r _ _ samples _ unknown <<< "$result"
  echo "$label: $samples samples, $unknown unknown"
  if [ "$unknown" != 0 ]; then
    failures+=("$label $unknown of $samples samples unknown, first $(grep -m1 '^UNKNOWN' "$folder/$label.log" | cut -d' ' -f2-)")
  fi
  outputs=$(grep '^OUTPUTS' "$folder/$label.log" | cut -d' ' -f2-)
}
failures=()

# RTL
sources=()
for file in $(jq -r '.files[]' "$root/designs/$block.json"); do
  sources+=("$rtl/${file#rtl/}")
done
[ ${#sources[@]} -gt 0 ] || fail "no RTL files listed in designs/$block.json"
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
message=$(python3 "$root/scripts/scan_shift/chains.py" models --cell ICGx1_ASAP7_75t_L \
  --out "$folder/rtl_cells.v" 2>&1) || fail "$message"
simulate rtl "${sources[@]}" "$folder/rtl_cells.v" "${macros[@]}"
levels=rtl

# synthesized netlist
if [ -n "$netlist" ]; then
  message=$(bash "$root/scripts/scan_shift/cell_models.sh" "$folder/cells.v") || fail "$message"
  message=$(python3 "$root/scripts/scan_shift/chains.py" models "${netlists[@]/#/--netlist=}" \
    --models "$folder/cells.v" --external fakeram_256x128 --external fakeram7_128x64 --out "$folder/extra.v" 2>&1) ||
    fail "$message"
  simulate netlist "${netlists[@]}" "$folder/cells.v" "$folder/extra.v" "${macros[@]}"
  levels="rtl and $(basename "$netlist")"
fi

if [ ${#failures[@]} -ne 0 ]; then
  fail "${failures[*]}"
fi
echo "PASS reset_x_simulation $block: $levels, no unknown on $outputs from the last cycle of the minimum reset to 320 ns after release, $((SECONDS - start)) s"
