import argparse
import json
import re
import sys

# The SI of a flop in the middle of one chain is moved to the QN of a flop in
# the middle of another chain of the same level, so the first chain shifts the
# second one's stream.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.chains) as handle:
    chains = json.load(handle)["chains"]
local = [chain for chain in chains if chain["members"] and "/" not in chain["members"][0]]
if len(local) < 6:
    sys.exit("fewer than six chains of flops at this level")
victim = local[3]
source = local[5]
flop = victim["members"][len(victim["members"]) // 2]
driver = source["members"][len(source["members"]) // 2]

with open(arguments.netlist) as handle:
    text = handle.read()


def statement(name):
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {name}")
    return match.start(), text.index(";", match.end())


start, end = statement(driver)
qn = re.search(r"\.QN\(([^()]*)\)", text[start:end])
start, end = statement(flop)
si = re.search(r"\.SI\(([^()]*)\)", text[start:end])
if not qn or not si:
    sys.exit("no QN or SI connection found")
text = text[:start + si.start(1)] + qn.group(1) + text[start + si.end(1):]

with open(arguments.out, "w") as handle:
    handle.write(text)
print(f"chain {victim['index']}: SI of {flop} moved from {si.group(1).strip()} "
      f"to {qn.group(1).strip()}, the QN of {driver} on chain {source['index']}")
