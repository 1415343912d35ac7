#!/usr/bin/env python3
import argparse
import sys

# the specification's target for standard-cell power at idle against full load
LIMIT = 0.15


def fail(text):
    print(f"FAIL idle_power_ratio cannot run: {text}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) < 2:
            fail(f"unparsed line in {path}: {line}")
        figures[words[0]] = words[1:]
    for name in ("cells_mw", "partition_cells_mw", "clock_mw", "leakage_cells_mw", "window_ps", "parasitics", "flops"):
        if name not in figures:
            fail(f"no {name} in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="idle against full-load standard-cell power")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    idle = read_figures(arguments.idle)
    full = read_figures(arguments.full)
    if idle["parasitics"] != full["parasitics"]:
        fail("the two runs were not read with the same parasitics")
    idle_mw = float(idle["cells_mw"][0])
    full_mw = float(full["cells_mw"][0])
    if full_mw <= 0.0:
        fail(f"full-load power {full_mw} mW")
    ratio = idle_mw / full_mw
    partition_ratio = float(idle["partition_cells_mw"][0]) / float(full["partition_cells_mw"][0])

    rows = [
        ("standard cells, whole design (mW)", "cells_mw"),
        ("partitions alone (mW)", "partition_cells_mw"),
        ("clock network (mW)", "clock_mw"),
        ("leakage (mW)", "leakage_cells_mw"),
        ("SRAM macros, not counted (mW)", "macro_mw"),
    ]
    with open(arguments.summary, "w") as out:
        out.write(f"netlist {arguments.netlist}, parasitics {idle['parasitics'][0]}\n")
        out.write(f"{'figure':36s} {'idle':>10s} {'full load':>10s}\n")
        for label, key in rows:
            out.write(f"{label:36s} {float(idle[key][0]):10.3f} {float(full[key][0]):10.3f}\n")
        out.write(f"{'window (ns)':36s} {float(idle['window_ps'][0]) / 1e3:10.1f} {float(full['window_ps'][0]) / 1e3:10.1f}\n")
        out.write(f"{'flops from the run':36s} {'/'.join(idle['flops']):>10s} {'/'.join(full['flops']):>10s}\n")
        if "named_nets" in full:
            count, error = full["named_nets"]
            out.write(f"propagated against simulated density on {count} named nets at full load: {100 * float(error):.1f}% apart\n")
        out.write(f"idle_power_ratio {ratio:.4f}\n")
        out.write(f"partition_power_ratio {partition_ratio:.4f}\n")
    print(open(arguments.summary).read(), end="")

    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"{verdict} idle_power_ratio {ratio:.4f} (idle {idle_mw:.3f} mW, full load {full_mw:.3f} mW, "
          f"limit {LIMIT}, partitions alone {partition_ratio:.4f}, parasitics {idle['parasitics'][0]})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
