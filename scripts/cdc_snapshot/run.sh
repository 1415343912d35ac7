#!/usr/bin/env bash
# run.sh FOLDER CDC_SOURCE
set -uo pipefail
folder=$1
source=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$SECONDS

fail() {
  echo "FAIL cdc_snapshot: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$source" ] || fail "missing $source"
rm -rf "$folder"
mkdir -p "$folder"

iverilog -g2012 -s snapshot_tb -o "$folder/snapshot.vvp" "$here/snapshot_tb.sv" "$source" \
  "$root/rtl/mwl_sync2.v" "$root/rtl/mwl_reset_sync.v" > "$folder/compile.log" 2>&1 || {
  tail -n 20 "$folder/compile.log"
  fail "the testbench does not compile (see $folder/compile.log)"
}
timeout 300 vvp -n "$folder/snapshot.vvp" > "$folder/snapshot.log" 2>&1 || {
  tail -n 20 "$folder/snapshot.log"
  fail "the simulation stopped (see $folder/snapshot.log)"
}
result=$(grep '^RESULT' "$folder/snapshot.log") || fail "the simulation printed no result (see $folder/snapshot.log)"
read -r _ phases _ changed _ loads _ torn _ unknown _ <<< "$result"
grep -E '^(CHANGED|TORN)' "$folder/snapshot.log" | head -n 5

[ "$loads" -gt 0 ] 2> /dev/null || fail "no snapshot loaded in $phases phases"
if [ "$changed" != 0 ] || [ "$torn" != 0 ] || [ "$unknown" != 0 ]; then
  fail "holding registers changed between the acknowledge and the load in $changed of $phases phases, $torn copies held by no count, $unknown unknown"
fi
echo "PASS cdc_snapshot: $phases core reset phases after a snapshot take, $loads loads, holding registers unchanged between the acknowledge and the load, every copy a count that held, $((SECONDS - start)) s"
