#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--stage", default="cts")
parser.add_argument("--offset", type=float, default=60.0)
parser.add_argument("--key", default="setup_slack_func_ss_ns")
options = parser.parse_args()

try:
    with open(options.signoff) as source:
        figures = json.load(source)["figures"]
    signed = next(1000.0 * value for key, value in figures.items() if key.lower() == options.key)
except (OSError, ValueError, KeyError, StopIteration) as error:
    print(f"FAIL stage_wns_bad cannot read {options.key} from {options.signoff}: {error!r}")
    sys.exit(1)

os.makedirs(options.out, exist_ok=True)
for stage in ("place", "cts", "groute"):
    shutil.copy(os.path.join(options.reports, f"{stage}.rpt"), options.out)

# the damaged stage reads exactly the offset away from the signed-off slack
path = os.path.join(options.out, f"{options.stage}.rpt")
with open(path) as report:
    text = report.read()
damaged = f"{signed + options.offset:.1f}"
text, count = re.subn(r"^(wns_ps\s+)\S+", lambda match: match.group(1) + damaged, text, flags=re.M)
assert count == 1, f"{path}: no wns_ps line"
with open(path, "w") as report:
    report.write(text)
print(f"{path}: wns_ps {damaged} ({options.offset:+.0f} ps from {signed:.1f})")
