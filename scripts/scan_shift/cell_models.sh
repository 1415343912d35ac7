#!/usr/bin/env bash
# cell_models.sh OUTPUT: Verilog of every standard cell's Liberty function
set -uo pipefail
output=$1
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_TT_nldm_*.lib* 2>/dev/null)
if [ "$(echo "$libraries" | wc -w)" -ne 15 ]; then
  echo "missing Liberty files under $platform/lib/NLDM"
  exit 1
fi
script=""
for library in $libraries; do
  script+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$output.log" -p "${script}write_verilog -noattr $output" > /dev/null 2>&1 || {
  echo "yosys could not write the cell models (see $output.log)"
  exit 1
}
