#!/usr/bin/env bash
# reset_x_credit_count.sh RTL_COPY
# The expander's count of waves without a returned credit loses its reset, so
# busy and the wave issue depend on an unknown count.
set -euo pipefail
file=$1/mwl_expander.v
before=$(wc -l < "$file")
sed -i "/outstanding <= 6'd0;/d" "$file"
after=$(wc -l < "$file")
if [ $((before - after)) -ne 1 ]; then
  echo "expected exactly one reset of outstanding in $file"
  exit 1
fi
echo "removed the reset of outstanding from $file"
