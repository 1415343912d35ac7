#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"FAIL idle_power_ratio {text}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="toggle counts and high time of every design bit in a window of a VCD")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the testbench log that gives the window")
    parser.add_argument("--test", required=True, choices=["idle", "workload"])
    parser.add_argument("--scope", default="power_harness.bench.dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# window from the bench's own lines
def read_window(log, test):
    text = open(log).read()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"{test} run did not pass ({log})")
    if test == "idle":
        start = re.search(r"^idle window from (\d+)", text, re.M)
        end = re.search(r"^idle window to (\d+)", text, re.M)
        if not start or not end:
            fail(f"no idle window in {log}")
        return "ps", int(start.group(1)), int(end.group(1))
    window = re.search(r"^window cycles (\d+) to (\d+)", text, re.M)
    if not window:
        fail(f"no workload window in {log}")
    return "cycles", int(window.group(1)), int(window.group(2))


def read_header(stream, scope, clock):
    path = []
    bits_by_code = {}
    timescale_ps = None
    clock_code = None
    scope_parts = scope.split(".")
    depth = len(scope_parts)
    pending_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if pending_timescale:
            timescale_ps = scale_ps(" ".join(words[:-1]) if words[-1] == "$end" else " ".join(words))
            pending_timescale = False
            continue
        keyword = words[0]
        if keyword == "$timescale":
            rest = [word for word in words[1:] if word != "$end"]
            if rest:
                timescale_ps = scale_ps(" ".join(rest))
            else:
                pending_timescale = True
        elif keyword == "$scope":
            path.append(words[2])
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$var":
            if path[:depth] != scope_parts:
                continue
            width = int(words[2])
            code = words[3]
            reference = words[4]
            name = ".".join(path[depth:] + [reference])
            if len(path) == depth and reference == clock:
                clock_code = code
            if width == 1:
                names = [name]
            else:
                bounds = re.match(r"\[(-?\d+):(-?\d+)\]", words[5]) if len(words) > 6 else None
                if not bounds:
                    fail(f"vector without a range in the VCD: {line.strip()}")
                msb, lsb = int(bounds.group(1)), int(bounds.group(2))
                step = -1 if msb >= lsb else 1
                names = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            bits_by_code.setdefault(code, []).append(names)
        elif keyword == "$enddefinitions":
            break
    if timescale_ps is None:
        fail("VCD has no timescale")
    if clock_code is None:
        fail(f"VCD has no {clock} in {scope}")
    return timescale_ps, bits_by_code, clock_code


def scale_ps(text):
    match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        fail(f"unreadable VCD timescale {text}")
    factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * factor


def as_int(digits):
    # x and z read as 0, as the two-state simulator gives them
    return int(digits.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), 2)


def main():
    arguments = parse_arguments()
    unit, first, last = read_window(arguments.log, arguments.test)
    with open(arguments.vcd) as stream:
        timescale_ps, bits_by_code, clock_code = read_header(stream, arguments.scope, arguments.clock)
    width_by_code = {code: len(groups[0]) for code, groups in bits_by_code.items()}

    # clock edges first, to turn cycles into times
    edges = []
    clock_value = 0
    time = 0.0
    with open(arguments.vcd) as stream:
        read_header(stream, arguments.scope, arguments.clock)
        for line in stream:
            if line[0] in "01" and line[1:].strip() == clock_code:
                level = int(line[0])
                if level == 1 and clock_value == 0:
                    edges.append(time)
                clock_value = level
            elif line[0] == "#":
                time = int(line[1:]) * timescale_ps
    if unit == "cycles":
        if len(edges) <= last:
            fail(f"VCD holds {len(edges)} clock edges, window ends at cycle {last}")
        start_ps, end_ps = edges[first], edges[last]
    else:
        start_ps, end_ps = first, last

    # A window of a few cycles means that the log's times were not read in picoseconds.
    cycles = sum(1 for edge in edges if start_ps <= edge < end_ps)
    if cycles < 1000:
        fail(f"{arguments.test} window {start_ps} to {end_ps} ps holds {cycles} clock cycles")

    with open(arguments.vcd) as stream:
        read_header(stream, arguments.scope, arguments.clock)
        value = {code: 0 for code in width_by_code}
        since = {code: [0] * width for code, width in width_by_code.items()}
        toggles = {code: [0] * width for code, width in width_by_code.items()}
        high = {code: [0.0] * width for code, width in width_by_code.items()}

        def overlap(begin, end):
            return max(0.0, min(end, end_ps) - max(begin, start_ps))

        def change(code, new, time):
            old = value[code]
            flipped = old ^ new
            if not flipped:
                return
            width = width_by_code[code]
            counted = start_ps < time <= end_ps
            code_since = since[code]
            code_high = high[code]
            code_toggles = toggles[code]
            while flipped:
                low_bit = flipped & -flipped
                bit = low_bit.bit_length() - 1
                flipped ^= low_bit
                index = width - 1 - bit
                if old & low_bit:
                    code_high[index] += overlap(code_since[index], time)
                code_since[index] = time
                if counted:
                    code_toggles[index] += 1
            value[code] = new

        time = 0.0
        for line in stream:
            head = line[0]
            if head == "#":
                time = int(line[1:]) * timescale_ps
                if time > end_ps:
                    break
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in value:
                    change(code, 1 if head == "1" else 0, time)
            elif head in "bB":
                digits, code = line[1:].split()
                if code in value:
                    change(code, as_int(digits), time)

    # bits still high at the window's end
    for code, width in width_by_code.items():
        for index in range(width):
            if (value[code] >> (width - 1 - index)) & 1:
                high[code][index] += overlap(since[code][index], end_ps)

    window_ps = end_ps - start_ps
    with open(arguments.out, "w") as out:
        out.write(f"# {arguments.test} window {start_ps:.0f} to {end_ps:.0f} ps\n")
        for code, groups in bits_by_code.items():
            for names in groups:
                for index, name in enumerate(names):
                    out.write(f"{name} {toggles[code][index]} {high[code][index] / window_ps:.6f}\n")
    print(f"{arguments.test}: window {start_ps:.0f} to {end_ps:.0f} ps, {cycles} cycles")


if __name__ == "__main__":
    main()
