#!/usr/bin/env python3
"""Both benches on a copy of the RTL with LANES = 2, each run judged by its last line, as signoff states for its bench."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGNS = ["fcg_top", "fcg_partition"]

# The LANES default of the partition, and the top's own LANES, which must equal it
# (rtl/fcg_top.sv says so). Each pattern must match exactly once.
EDITS = {
    "rtl/fcg_partition.sv": (r"^(\s*parameter\s+int\s+LANES\s*=\s*)1(\s*)$", r"\g<1>2\g<2>"),
    "rtl/fcg_top.sv": (r"^(\s*localparam\s+int\s+LANES\s*=\s*)1(\s*;)", r"\g<1>2\g<2>"),
}

# The goals of the limits files at one lane, which two lanes must meet too.
TOP_GOALS = [
    ("coefficients_per_update >= 384", lambda f: f["coefficients_per_update"] >= 384),
    ("update_period_cycles * lanes <= 1024", lambda f: f["update_period_cycles"] * f["lanes"] <= 1024),
    ("last_coefficient_cycles - update_period_cycles <= 16",
     lambda f: f["last_coefficient_cycles"] - f["update_period_cycles"] <= 16),
    ("lanes == 2", lambda f: f["lanes"] == 2),
    ("update_period_cycles == 512", lambda f: f["update_period_cycles"] == 512),
]
PARTITION_GOALS = [
    ("lane_products_per_cycle >= 0.99", lambda f: f["lane_products_per_cycle"] >= 0.99),
    ("lanes == 2", lambda f: f["lanes"] == 2),
]
GOALS = {("fcg_top", "test=workload"): TOP_GOALS, ("fcg_partition", "test=workload"): PARTITION_GOALS}

# The one library cell that the RTL instantiates, modelled as its Liberty's statetable and output say. The
# Liberty is read to confirm that it still says so.
CELL = "sg13g2_slgcp_1"
CELL_TABLE = ["L L L : - : L", "L L H : - : H", "L H L : - : H", "L H H : - : H", "H - - : - : N"]
CELL_OUTPUT = "CLK * int_GATE"
CELL_MODEL = """module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic int_GATE;
  always_latch if (!CLK) int_GATE = GATE | SCE;
  assign GCLK = CLK & int_GATE;
endmodule
"""

# Warnings stop nothing, as in signoff's bench. FUNCTIONAL selects the SRAM models' plain behaviour.
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--x-initial", "unique", "--x-assign", "unique"]


class Failure(Exception):
    pass


def defines(table):
    found = table.get("defines") or []
    return [f"{name}={value}" for name, value in found.items()] if isinstance(found, dict) else list(found)


# The copy

def copy_rtl(designs, source):
    files = list(dict.fromkeys(name for design in designs.values() for name in design["files"]))
    for name in files:
        if not (ROOT / name).is_file():
            raise Failure(f"{name}, which a design lists, does not exist")
        (source / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, source / name)
    for name, (pattern, replacement) in EDITS.items():
        if name not in files:
            raise Failure(f"{name} is not among the designs' files")
        text, count = re.subn(pattern, replacement, (source / name).read_text(), flags=re.M)
        if count != 1:
            raise Failure(f"the LANES pattern of {name} matched {count} times, not once")
        (source / name).write_text(text)
        print(f"lanes2: {name}: LANES 1 -> 2 in the copy")


def kit_models(designs, out):
    """Verilog for the SRAM macros, from the kit, and for the clock gate cell."""
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    srams = kit / "sg13g2_sram" / "verilog"
    macros = sorted({macro for design in designs.values() for macro in design.get("macros") or []
                     if macro.startswith("RM_IHPSG13_")})
    files = [srams / f"{macro}.v" for macro in macros]
    # The core module that each macro instantiates comes from the kit's behavioural files.
    cores = {name: path for path in sorted(srams.glob("*_core_*.v"))
             for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M)} if srams.is_dir() else {}
    for path in list(files):
        text = path.read_text(errors="replace") if path.is_file() else ""
        files += [core for name, core in cores.items() if re.search(rf"\b{name}\b", text) and core not in files]
    missing = [str(path) for path in files if not path.is_file()] or ([] if cores else [f"{srams}/*_core_*.v"])
    if missing:
        raise Failure(f"kit models not found: {', '.join(missing)} (is PDK_ROOT set?)")

    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        raise Failure(f"{liberty} not found (is PDK_ROOT set?)")
    text = liberty.read_text(errors="replace")
    start = text.find(f"cell ({CELL})")
    end = text.find("\n  cell (", start + 1)
    cell = text[start:end] if start >= 0 else ""
    table = re.search(r'statetable\s*\([^)]*\)\s*\{\s*table\s*:\s*"([^"]*)"', cell)
    rows = [" ".join(row.replace("\\", " ").split()) for row in table[1].split(",")] if table else []
    output = re.search(r'pin\s*\(\s*GCLK\s*\)\s*\{[^}]*?state_function\s*:\s*"([^"]*)"', cell)
    if rows != CELL_TABLE or not output or " ".join(output[1].split()) != CELL_OUTPUT:
        raise Failure(f"{liberty} does not describe {CELL} as its model here assumes")

    parts = ["`default_nettype wire\n`timescale 1ns/1ps\n" + path.read_text(errors="replace") for path in files]
    models = out / "models.sv"
    models.write_text("\n".join(parts + [CELL_MODEL, "`default_nettype wire\n`timescale 1ns/1ps\n"]))
    return models


# Build and runs

def build(name, design, source, models, folder, jobs, timeout):
    bench = design["bench"]
    for data in bench.get("data") or []:
        if not (ROOT / data).exists():
            raise Failure(f"{name}: the bench's data {data} does not exist")
    sources = [str(source / path) for path in design["files"]]
    benches = [str(ROOT / path) for path in bench["files"]]
    folders = [*(ROOT / path for path in bench.get("inc") or []), *(source / path for path in design.get("inc") or []),
               *dict.fromkeys(pathlib.Path(path).parent for path in sources + benches), ROOT]
    command = ["verilator", *VERILATOR_FLAGS, "--timescale", bench.get("timescale") or "1ns/1ps", "-j", str(jobs),
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               *(f"-D{define}" for define in defines(design) + defines(bench)),
               *(f"-I{path}" for path in dict.fromkeys(folders)), str(models), *sources, *benches]
    # The build makes its own jobs, apart from any make that started this script.
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    for key in ("CFLAGS", "CXXFLAGS"):
        if key in environment:
            environment[key] = " ".join(word for word in environment[key].split() if not word.endswith("=native"))
    log = folder / "build.log"
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            built = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                   timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: the build did not finish in {timeout} s, see {log}")
        except OSError as error:
            raise Failure(f"{name}: verilator did not run: {error}")
    program = folder / "obj" / "bench"
    if built.returncode != 0 or not program.is_file():
        first = re.search(r"^%Error.*", log.read_text(errors="replace"), re.M)
        raise Failure(f"{name}: the bench does not build ({first[0][:200] if first else f'exit {built.returncode}'}), see {log}")
    return program


def trouble(output, code):
    """Why a run is no pass, or None. Lines that Verilator prints at $finish begin with '- '."""
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("%") or "ssertion failed" in line:
            return line[:200]
    if code != 0:
        return f"the bench exited with {code}" + (" (killed by a signal)" if code < 0 else "")
    printed = [line for line in lines if not line.startswith("- ")]
    if not printed:
        return "the bench printed no verdict"
    if printed[-1] != "BENCH PASS":
        return f"the last line is {printed[-1][:80]!r}, not BENCH PASS"
    return None


def figures(output):
    """{name: value} of the lines 'FIGURE name number'; a line of another form is a failure."""
    found = {}
    for line in re.findall(r"^FIGURE.*", output, re.M):
        parts = re.fullmatch(r"FIGURE +(\w+) +([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)\s*", line)
        if not parts:
            raise Failure(f"the line {line[:80]!r} is not 'FIGURE name number'")
        found[parts[1]] = float(parts[2])
    return found


def run(program, words, log, timeout):
    """One run from the project's root: (passed, message, seconds, figures)."""
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            done = subprocess.run([str(program.resolve()), *words], cwd=ROOT, stdout=stream,
                                  stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=timeout)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            return False, f"the bench did not start: {error}", time.monotonic() - started, {}
    seconds = time.monotonic() - started
    output = log.read_text(errors="replace")
    if code is None:
        return False, f"no verdict after {timeout} s (time-out)", seconds, {}
    try:
        found = figures(output)
    except Failure as error:
        return False, str(error), seconds, {}
    reason = trouble(output, code)
    return reason is None, reason or "BENCH PASS", seconds, found


def run_name(words):
    return ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in words) or "default"


def check(name, design, source, models, out, arguments, lines, failures):
    """Build one bench against the copy and make all its runs. Adds to lines and failures; returns its times."""
    folder = out / name
    folder.mkdir(parents=True)
    started = time.monotonic()
    try:
        program = build(name, design, source, models, folder, arguments.jobs, arguments.build_timeout)
    except (Failure, KeyError) as error:
        lines.append(f"{name} build FAIL: {error}")
        failures.append(str(error))
        print(f"lanes2: {lines[-1]}")
        return f"{name}: build failed after {time.monotonic() - started:.1f} s"
    built = time.monotonic() - started
    print(f"lanes2: {name} built in {built:.1f} s")

    # Each run gets the first clock's period last, as under signoff.
    period = [f"+period_ns={design['clocks'][0]['period_ns']:g}"] if design.get("clocks") else []
    runs = [(run_name(words), words + period) for words in (entry.split() for entry in design["bench"].get("plusargs") or [""])]
    runs_started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: run(program, case[1], folder / f"run.{case[0]}.log", arguments.timeout), runs))
    ran = time.monotonic() - runs_started

    for (label, _), (passed, message, seconds, found) in zip(runs, results):
        lines.append(f"{name} {label} {'PASS' if passed else 'FAIL'} {seconds:.1f} s" + ("" if passed else f": {message}"))
        print(f"lanes2: {lines[-1]}")
        if not passed:
            failures.append(f"{name} {label}: {message}")
        if (name, label) not in GOALS:
            continue
        for figure, value in sorted(found.items()):
            lines.append(f"{name} {label} FIGURE {figure} {value:g}")
            print(f"lanes2:   FIGURE {figure} {value:g}")
        for goal, test in GOALS[name, label]:
            try:
                met = test(found)
            except KeyError as missing:
                met, goal = False, f"{goal} (figure {missing} not printed)"
            lines.append(f"{name} {label} goal {goal}: {'met' if met else 'MISSED'}")
            print(f"lanes2:   goal {goal}: {'met' if met else 'MISSED'}")
            if not met:
                failures.append(f"{name} {label}: goal {goal} missed")
    for bench, label in GOALS:
        if bench == name and label not in [run_label for run_label, _ in runs]:
            failures.append(f"{name}: no run {label}, so its figures are missing")
    return (f"{name}: build {built:.1f} s, {len(runs)} runs {ran:.1f} s ({arguments.jobs} side by side), "
            f"bench {time.monotonic() - started:.1f} s")


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/lanes2")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), help="build threads, and runs side by side")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    parser.add_argument("--build-timeout", type=int, default=900, help="seconds for each bench's build")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()

    # Only the folders that this script writes are emptied, since --out may name a shared one.
    out = pathlib.Path(arguments.out)
    out = out if out.is_absolute() else ROOT / out
    source = out / "source"
    for folder in [source, *(out / name for name in DESIGNS)]:
        shutil.rmtree(folder, ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    for name in ["summary.txt", "models.sv"]:
        (out / name).unlink(missing_ok=True)

    lines, failures, times = [], [], []
    try:
        for tool in ["verilator"]:
            if not shutil.which(tool):
                raise Failure(f"{tool} is not on the PATH")
        designs = {name: json.loads((ROOT / "designs" / f"{name}.json").read_text()) for name in DESIGNS}
        copy_rtl(designs, source)
        models = kit_models(designs, out)
    except (Failure, OSError, ValueError, KeyError) as error:
        failures.append(str(error))
    else:
        for name, design in designs.items():
            times.append(check(name, design, source, models, out, arguments, lines, failures))
            print(f"lanes2: {times[-1]}")

    verdict = f"LANES2 FAIL: {len(failures)} failures" if failures else "LANES2 PASS"
    verdict += f", {time.monotonic() - started:.1f} s"
    summary = ["Both benches at LANES = 2", *lines, *times, *(f"failure: {failure}" for failure in failures), verdict]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    for failure in failures:
        print(f"lanes2: failure: {failure}")
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
