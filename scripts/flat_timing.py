#!/usr/bin/env python3
"""Flat timing of fcg_top with the partition netlists linked in, and the partition budgets in all four placements."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_timing.tcl"
STITCH = ROOT / "scripts" / "stitch_spef.py"
CORNERS = ("slow", "fast")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")

# Interfaces that must have timed pins in every session. The strap is constant, and the scan ports carry
# data only in shift.
TIMED = {("cfg", "input"), ("cfg", "output"), ("update", "input"), ("update", "output"),
         ("output", "input"), ("output", "output"), ("reset", "input")}
TIMED_IN_SHIFT = {("scan", "input"), ("scan", "output")}

LINE = {
    "annotation": re.compile(r"annotation (\w+) (\w+) unannotated (\d+) partial (\d+)$"),
    "slack": re.compile(r"slack (\w+) (\w+) (setup|hold) worst (\S+) tns (\S+) failing (\d+)$"),
    "margin": re.compile(r"budget (\w+) (\w+) (setup|hold) (u_part\d) (\w+) (input|output) margin (\S+) (\d+) (\d+) (\S+)$"),
    "untimed": re.compile(r"budget (\w+) (\w+) (setup|hold) (u_part\d) (\w+) (input|output) untimed 0 (\d+)$"),
    "done": re.compile(r"session (\w+) (\w+) done$"),
}


def stitched_spef(arguments, corner):
    return pathlib.Path(arguments.out) / f"fcg_top_{corner}_stitched.spef"


def run_session(arguments, mode, corner):
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_CLOCKS=arguments.clocks,
                       FLAT_SDC=getattr(arguments, f"{mode}_sdc"),
                       FLAT_REPORTS=str(pathlib.Path(arguments.out) / f"{mode}_{corner}"),
                       PARTITION_NETLIST=arguments.partition_netlist, TOP_NETLIST=arguments.top_netlist,
                       PARTITION_SPEF=getattr(arguments, f"partition_spef_{corner}"),
                       TOP_SPEF=str(stitched_spef(arguments, corner)))
    log = pathlib.Path(arguments.out) / f"{mode}_{corner}.log"
    started = time.monotonic()
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION)], env=environment, cwd=ROOT,
                                capture_output=True, text=True, timeout=arguments.timeout)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        text, code = f"{error.stdout or ''}\ntimed out after {arguments.timeout} s", "timeout"
    except OSError as error:
        text, code = str(error), "not run"
    log.write_text(text)
    return mode, corner, code, text, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    for level in ("partition", "top"):
        for corner in CORNERS:
            parser.add_argument(f"--{level}-spef-{corner}", required=True)
    parser.add_argument("--func-sdc", default="constraints/fcg_top_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/fcg_top_shift.sdc")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--unstitched", action="store_true",
                        help="the partition netlist has no scan chains yet, so its scan ports may be untimed in shift")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    failures = []
    inputs = [arguments.partition_netlist, arguments.top_netlist, arguments.func_sdc, arguments.shift_sdc]
    inputs += [getattr(arguments, f"{level}_spef_{corner}") for level in ("partition", "top") for corner in CORNERS]
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"flat-timing: FAIL missing input {path}")
        sys.exit(1)
    pathlib.Path(arguments.out).mkdir(parents=True, exist_ok=True)
    print(f"flat-timing: {arguments.partition_netlist} in {arguments.top_netlist}, clocks {arguments.clocks}")

    # A net that crosses a partition edge is driven from one level and loaded in the other, and the timer
    # keys its parasitics on the top net. Each level's SPEF alone leaves such nets bare, so the partition's
    # port nets are joined into the top's.
    for corner in CORNERS:
        result = subprocess.run([sys.executable, str(STITCH), "--top", getattr(arguments, f"top_spef_{corner}"),
                                 "--partition", getattr(arguments, f"partition_spef_{corner}"),
                                 "--out", str(stitched_spef(arguments, corner))],
                                capture_output=True, text=True)
        print(f"  {corner} {(result.stdout + result.stderr).strip()}")
        if result.returncode != 0:
            failures.append(f"{corner}: the SPEFs could not be joined")
    if failures:
        for failure in failures:
            print(f"flat-timing: FAIL {failure}")
        sys.exit(1)

    # Sessions
    sessions = [(mode, corner) for mode in ("func", "shift") for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: run_session(arguments, *session), sessions))

    slacks, margins, untimed = [], {}, {}
    for mode, corner, code, text, seconds in results:
        done = False
        for line in text.splitlines():
            line = line.strip()
            if not line:
                continue
            if line.startswith("note:") or line.startswith("Warning"):
                print(f"  {mode}/{corner} {line}")
            elif match := LINE["annotation"].match(line):
                if int(match[3]):
                    failures.append(f"{mode}/{corner}: {match[3]} nets without parasitics")
                if int(match[4]):
                    failures.append(f"{mode}/{corner}: {match[4]} drivers with parasitics on part of their net")
            elif match := LINE["slack"].match(line):
                slacks.append((match[1], match[2], match[3], float(match[4]), float(match[5]), int(match[6]), seconds))
            elif match := LINE["margin"].match(line):
                key = (match[1], match[3], match[4], match[5], match[6])
                margins[key] = (float(match[7]), int(match[8]), int(match[9]), match[10])
            elif match := LINE["untimed"].match(line):
                untimed[(match[1], match[3], match[4], match[5], match[6])] = int(match[7])
            elif LINE["done"].match(line):
                done = True
            else:
                failures.append(f"{mode}/{corner}: unparsed line: {line}")
        if code != 0 or not done:
            failures.append(f"{mode}/{corner}: the session did not finish (exit {code}), see {arguments.out}/{mode}_{corner}.log")

    # Slack
    print("\nmode   corner  check   worst (ns)  TNS (ns)  failing endpoints  session (s)")
    for mode, corner, check, worst, total, failing, seconds in slacks:
        print(f"{mode:6} {corner:7} {check:7} {worst:10.3f} {total:9.3f} {failing:18d} {seconds:12.0f}")
        if worst < 0.0:
            failures.append(f"{mode} {corner} {check}: worst slack {worst:.3f} ns, {failing} endpoints failing")
    if len(slacks) != len(sessions):
        failures.append(f"slack reported by {len(slacks)} of {len(sessions)} sessions")

    # Budgets
    print("\nworst budget margin (ns) per partition and interface, inputs then outputs, with timed pins")
    print("mode   check  partition  interface     input           output")
    for mode, check in (("func", "setup"), ("func", "hold"), ("shift", "setup"), ("shift", "hold")):
        for partition in PARTITIONS:
            interfaces = sorted({key[3] for key in list(margins) + list(untimed) if key[:3] == (mode, check, partition)})
            if not interfaces:
                failures.append(f"{mode} {check} {partition}: no budget reported")
            for interface in interfaces:
                cells = []
                for direction in ("input", "output"):
                    key = (mode, check, partition, interface, direction)
                    if key in margins:
                        margin, timed, pins, pin = margins[key]
                        cells.append(f"{margin:8.3f} {timed:>2}/{pins:<3}")
                        if margin < 0.0:
                            failures.append(f"{mode} {check} {pin}: budget missed by {-margin:.3f} ns")
                    elif key in untimed:
                        cells.append(f"{'untimed':>8} {0:>2}/{untimed[key]:<3}")
                        required = TIMED | (TIMED_IN_SHIFT if mode == "shift" and not arguments.unstitched else set())
                        if (interface, direction) in required:
                            failures.append(f"{mode} {check} {partition} {interface} {direction}: no pin is timed")
                    else:
                        cells.append(" " * 15)
                print(f"{mode:6} {check:6} {partition:10} {interface:10} {cells[0]}  {cells[1]}".rstrip())

    print()
    for failure in failures:
        print(f"flat-timing: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"flat-timing: pass, reports in {arguments.out}")


if __name__ == "__main__":
    main()
