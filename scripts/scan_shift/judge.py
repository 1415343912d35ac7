import argparse
import json
import sys

# a learned delay must hold over at least this many shifted bits
MINIMUM_OVERLAP = 256


def learn(pattern, observed):
    inverse = pattern.translate(str.maketrans("01", "10"))
    cycles = len(pattern)
    for delay in range(1, cycles - MINIMUM_OVERLAP + 1):
        window = observed[delay:]
        if window == pattern[:cycles - delay]:
            return delay, 0
        if window == inverse[:cycles - delay]:
            return delay, 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--stream", required=True)
    parser.add_argument("--seconds", default="")
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        report = json.load(handle)
    width = len(report["chains"])
    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    with open(arguments.stream) as handle:
        for line in handle:
            driven, sampled = line.split()
            if len(driven) != width or len(sampled) != width:
                print(f"FAIL scan_shift_simulation unparsed line in {arguments.stream}: {line.strip()}")
                sys.exit(1)
            for chain in range(width):
                inputs[chain].append(driven[width - 1 - chain])
                outputs[chain].append(sampled[width - 1 - chain].lower())
    cycles = len(inputs[0]) if width else 0

    problems = []
    print(f"{'chain':>5} {'netlist':>8} {'parity':>6} {'shifted':>8} {'parity':>6}")
    for chain in report["chains"]:
        index = chain["index"]
        delay, parity = learn("".join(inputs[index]), "".join(outputs[index]))
        print(f"{index:>5} {chain['length']:>8} {chain['parity']:>6} {delay if delay else '-':>8} "
              f"{parity if delay else '-':>6}")
        if delay is None:
            problems.append(f"chain {index}: scan_out follows no delay of scan_in[{index}] within {cycles} cycles")
        elif (delay, parity) != (chain["length"], chain["parity"]):
            problems.append(f"chain {index}: shifts {delay} cycles with parity {parity}, "
                            f"netlist has {chain['length']} flops with parity {chain['parity']}")

    runs = []
    for chain in report["chains"]:
        if runs and runs[-1][0] == chain["length"]:
            runs[-1][1] += 1
        else:
            runs.append([chain["length"], 1])
    lengths = " ".join(f"{length}x{count}" if count > 1 else str(length) for length, count in runs)
    summary = (f"{report['block']}: {width} chains, {report['flops']} scan flops, lengths {lengths}, "
               f"each shifted with its traced length and parity over {cycles} cycles at 10 ns{arguments.seconds}")
    if not cycles:
        problems.append("no cycles simulated")
    errors = report["errors"]
    if errors or problems:
        for problem in errors + problems:
            print(f"error: {problem}")
        print(f"FAIL scan_shift_simulation {report['block']}: {len(errors)} netlist errors, "
              f"{len(problems)} chains wrong in simulation; first: {(problems + errors)[0]}")
        sys.exit(1)
    print(f"PASS scan_shift_simulation {summary}")


if __name__ == "__main__":
    main()
