#!/usr/bin/env bash
# cdc_snapshot_ack_reset.sh SOURCE COPY
# The snapshot acknowledge resets to 0, so a request that is still up takes a snapshot in the core
# reset and the holding registers reload while hclk may be loading them.
set -euo pipefail
cp "$1" "$2"
before=$(grep -c "snapshot_ack <= 1'b1;" "$2" || true)
if [ "$before" -ne 1 ]; then
  echo "expected exactly one reset of snapshot_ack to 1 in $1"
  exit 1
fi
sed -i "s/snapshot_ack <= 1'b1;/snapshot_ack <= 1'b0;/" "$2"
echo "snapshot_ack resets to 0 in $2"
