#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

NAME = "flat_timing"
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


# signoff names its corners in either case, so the pattern's {corner} is tried as given, then upper and lower
def corner_file(pattern, corner):
    for name in (corner, corner.upper(), corner.lower()):
        path = pattern.replace("{corner}", name)
        if os.path.isfile(path):
            return path
    fail(f"no file {pattern.replace('{corner}', corner)}")


def session(options, mode, sdc, corner, spef, blocks):
    out = os.path.join(options.out, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    environment = dict(
        os.environ,
        FLAT_OUT=out,
        FLAT_CORNER=corner,
        FLAT_MODE=mode,
        FLAT_SDC=sdc,
        FLAT_TECH=options.tech,
        FLAT_MACROS=" ".join(options.macros),
        FLAT_NETLISTS=" ".join(options.netlist),
        FLAT_DESIGN=options.design,
        FLAT_SPEF=spef,
        FLAT_BLOCK_SPEFS=" ".join(blocks),
        FLAT_COPIES=str(options.copies),
        FLAT_CLOCKS=options.clocks,
    )
    log = os.path.join(out, "sta.log")
    command = ["sta", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "flat_timing.tcl")]
    try:
        with open(log, "w") as sink:
            result = subprocess.run(command, env=environment, stdout=sink, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
        status = "done" if result.returncode == 0 else f"sta exit {result.returncode}"
    except subprocess.TimeoutExpired:
        status = f"time-out after {options.timeout} s"
    except OSError as error:
        status = str(error)
    figures = {}
    figure_file = os.path.join(out, "figures.txt")
    if status == "done" and os.path.isfile(figure_file):
        with open(figure_file) as source:
            for line in source:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = words[1]
    with open(log) as source:
        stops = [line.strip() for line in source if line.startswith("FLAT-FAIL")]
    if stops:
        status = stops[-1]
    return mode, corner, status, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", default="", help="the top's SPEF, {corner} for the corner")
    parser.add_argument("--block", action="append", default=[], help="MODULE=SPEF of a hardened block")
    parser.add_argument("--copies", type=int, default=0)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x128", "fakeram7_128x64"])
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    for path in options.netlist + [options.tech]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    modes = [entry.partition("=")[::2] for entry in options.mode]
    corners = options.corners.split()
    for mode, sdc in modes:
        if not os.path.isfile(sdc):
            fail(f"no SDC {sdc} for mode {mode}")

    # parasitics of each corner, all found before any session starts
    spefs = {}
    for corner in corners:
        blocks = []
        for entry in options.block:
            module, _, pattern = entry.partition("=")
            if not pattern:
                fail(f"no SPEF given for {module}")
            blocks += [module, corner_file(pattern, corner)]
        spefs[corner] = (corner_file(options.spef, corner) if options.spef else "", blocks)

    runs = [(mode, sdc, corner, *spefs[corner]) for mode, sdc in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda run: session(options, *run), runs))

    # figures
    columns = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_drivers", "unchecked_pins"]
    print(f"{'mode':6} {'corner':6} " + " ".join(f"{column:>19}" for column in columns))
    problems = []
    for mode, corner, status, figures in results:
        if status != "done" or any(column not in figures for column in columns):
            problems.append(f"{mode} {corner}: {status}")
            print(f"{mode:6} {corner:6} {status}")
            continue
        print(f"{mode:6} {corner:6} " + " ".join(f"{figures[column]:>19}" for column in columns))
        setup = float(figures["setup_wns_ps"])
        hold = float(figures["hold_wns_ps"])
        if corner == "ss" and setup < 0:
            problems.append(f"{mode} {corner} setup {setup:.1f} ps")
        if hold < 0:
            problems.append(f"{mode} {corner} hold {hold:.1f} ps")
        if int(figures["unannotated_drivers"]):
            problems.append(f"{mode} {corner} {figures['unannotated_drivers']} unannotated drivers")
        if int(figures["unchecked_pins"]):
            problems.append(f"{mode} {corner} {figures['unchecked_pins']} unclocked or unconstrained pins")
        if int(figures.get("timed_endpoints", 0)) == 0:
            problems.append(f"{mode} {corner} no timed endpoint")

    # a run that leaves out a corner, a mode or the parasitics is never a pass
    missing = [corner for corner in ("ss", "ff") if corner not in corners]
    if missing:
        problems.append(f"corners {' '.join(missing)} not run")
    missing = [mode for mode in ("func", "shift") if mode not in [name for name, _ in modes]]
    if missing:
        problems.append(f"modes {' '.join(missing)} not run")
    if not options.spef and not options.block:
        problems.append("no parasitics")
    if options.clocks != "propagated":
        problems.append("ideal clocks")

    worst = {}
    for mode, corner, status, figures in results:
        for check in ("setup", "hold"):
            if check == "setup" and corner != "ss":
                continue
            value = figures.get(f"{check}_wns_ps")
            if value is not None and (check not in worst or float(value) < worst[check][0]):
                worst[check] = (float(value), mode, corner)
    summary = ", ".join(f"{check} {value:+.1f} ps ({mode} {corner})" for check, (value, mode, corner) in worst.items())
    if problems:
        shown = problems[:8] + ([f"{len(problems) - 8} more"] if len(problems) > 8 else [])
        fail("; ".join(shown))
    print(f"PASS {NAME} {options.design} flat, worst {summary}")


if __name__ == "__main__":
    main()
