#!/usr/bin/env python3
"""Four-state reset simulation of one level in Icarus, from the RTL with the kit's cell and SRAM models."""

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCHES = {
    "fcg_partition": "tests/four_state/fcg_partition_reset_tb.sv",
    "fcg_top": "tests/four_state/fcg_top_reset_tb.sv",
}


def fail(message):
    print(f"four-state: FAIL {message}")
    sys.exit(1)


def kit_models(macros):
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"
    models = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v", srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [srams / f"{macro}.v" for macro in macros if macro.startswith("RM_IHPSG13_")]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        fail(f"kit models not found: {', '.join(missing)} (is PDK_ROOT set?)")
    return [str(model) for model in models]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--replace", nargs="*", default=[],
                        help="RTL files that stand in for the design's file of the same name")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    design = json.loads(pathlib.Path(f"designs/{arguments.level}.json").read_text())
    sources = list(design["files"])

    # Stand-ins
    for replacement in arguments.replace:
        path = pathlib.Path(replacement)
        if not path.is_file():
            fail(f"cannot read {replacement}")
        matches = [index for index, source in enumerate(sources) if pathlib.Path(source).name == path.name]
        if len(matches) != 1:
            fail(f"{path.name} is not one of the design's files")
        print(f"four-state: {sources[matches[0]]} replaced by {replacement}")
        sources[matches[0]] = str(path)

    out = pathlib.Path(arguments.out) / arguments.level
    out.mkdir(parents=True, exist_ok=True)
    image = out / "reset.vvp"
    image.unlink(missing_ok=True)
    top = pathlib.Path(BENCHES[arguments.level]).stem

    # Compile
    started = time.monotonic()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", top,
               *kit_models(design.get("macros", [])), *sources, BENCHES[arguments.level]]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    (out / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        for line in (compiled.stdout + compiled.stderr).splitlines():
            if "error" in line.lower():
                print(line)
        fail(f"iverilog exited with {compiled.returncode}, see {out}/compile.log")

    # Simulate
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp did not finish: {error}")
    log = run.stdout + run.stderr
    (out / "run.log").write_text(log)
    lines = log.splitlines()
    for line in lines:
        if line.startswith("FAIL") or line.startswith(arguments.level + ":"):
            print(line)
    seconds = time.monotonic() - started

    verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}, see {out}/run.log")
    if verdicts != ["FOUR-STATE PASS"] or any(line.startswith("FAIL") for line in lines):
        fail(f"{arguments.level} has unknown values after reset ({seconds:.1f} s), see {out}/run.log")
    print(f"four-state: pass {arguments.level} ({seconds:.1f} s)")


if __name__ == "__main__":
    main()
