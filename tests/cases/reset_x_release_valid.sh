#!/usr/bin/env bash
# reset_x_release_valid.sh RTL_COPY
# The tracker's rr_valid loses its reset. With rr_ready held at 0 nothing
# clears it, so the unknown stays on the port.
set -euo pipefail
file=$1/mwl_tracker.v
before=$(wc -l < "$file")
sed -i "0,/rr_valid <= 1'b0;/{//d}" "$file"
after=$(wc -l < "$file")
if [ $((before - after)) -ne 1 ]; then
  echo "expected to remove one reset of rr_valid in $file"
  exit 1
fi
echo "removed the reset of rr_valid from $file"
