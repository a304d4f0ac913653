#!/usr/bin/env python3
"""Scan shift of 0011 and 0101 through every chain of a stitched netlist in Verilator, against the traced chains."""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "scripts/scan_shift/scan_shift_tb.sv"
CLOCK_GATES = "scripts/scan_shift/clock_gates.v"
CHAINS = {"fcg_partition": 2, "fcg_top": 10}
SRAMS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
PATTERNS = ("0011", "0101")

failures = []


def fail(message):
    failures.append(message)
    print(f"scan-shift: FAIL {message}")


def stop(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


# Netlist reading
# Enough Verilog for netlists from write_verilog and models from Yosys: ports, instances with named pins,
# bus concatenations and assigns. Bits are named "bus[3]", and escaped names lose their backslash.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(\s*\[\s*(\d+)\s*\])?|(\d*'[bhd][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
Module = collections.namedtuple("Module", "ports widths instances assigns")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        if match[1] is not None:
            yield match[1]
        elif match[2] is not None:
            yield match[2] + (f"[{match[4]}]" if match[3] else "")
        else:
            yield match[5] or match[6]


def read_modules(paths, modules):
    for path in paths:
        stream = list(tokens(pathlib.Path(path).read_text()))
        index = 0
        while index < len(stream):
            if stream[index] != "module":
                index += 1
                continue
            name = stream[index + 1]
            end = stream.index("endmodule", index)
            modules[name] = parse_module(stream[index + 2:end])
            index = end + 1
    return modules


def parse_module(stream):
    ports, widths, instances, assigns = {}, {}, [], {}
    statements, current = [], []
    for token in stream:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    for words in statements[1:]:
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire", "reg"):
            width = 1
            rest = words[1:]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                width = abs(high - low) + 1
                rest = rest[5:]
            for name in (word for word in rest if word != ","):
                if words[0] != "wire" and words[0] != "reg":
                    ports[name] = words[0]
                widths[name] = width
        elif words[0] == "assign":
            equal = words.index("=")
            left, right = bits(words[1:equal], widths), bits(words[equal + 1:], widths)
            assigns.update(zip(left, right))
        elif len(words) > 2 and words[2] == "(":
            instances.append((words[0], words[1], pins(words[3:-1], widths)))
    return Module(ports, widths, instances, assigns)


def bits(words, widths):
    words = [word for word in words if word not in ("{", "}", ",")]
    found = []
    for word in words:
        if word in widths and widths[word] > 1:
            found += [f"{word}[{bit}]" for bit in reversed(range(widths[word]))]
        else:
            found.append(word)
    return found


def pins(words, widths):
    connected = {}
    index = 0
    while index < len(words):
        if words[index] == ".":
            name = words[index + 1]
            depth, end = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
            connected[name] = bits(words[index + 3:end], widths)
            index = end + 1
        else:
            index += 1
    return connected


# Chain tracing
def cell_kind(cell):
    if cell.startswith("sg13g2_sdf"):
        return "flop"
    if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if cell.startswith("sg13g2_inv_"):
        return "inverter"
    if cell.startswith(("sg13g2_dllrq", "sg13g2_dlhq")):
        return "latch"
    return "other"


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def drivers(self, module):
        found = {}
        for cell, name, connected in module.instances:
            ports = self.modules[cell].ports if cell in self.modules else {}
            for pin, nets in connected.items():
                direction = ports.get(pin)
                if direction != "output":
                    continue
                bus = cell in self.modules and self.modules[cell].widths.get(pin, 1) > 1
                for position, net in enumerate(nets):
                    found[net] = (cell, name, f"{pin}[{len(nets) - 1 - position}]" if bus else pin, connected)
        return found

    def flops(self, name):
        module = self.modules[name]
        count = 0
        for cell, _, _ in module.instances:
            if cell_kind(cell) == "flop":
                count += 1
            elif cell in self.modules and self.modules[cell].instances:
                count += self.flops(cell)
        return count

    # Walks back from scan_out[chain] to scan_in[chain] and returns the flops in shift order.
    def trace(self, name, chain):
        if (name, chain) in self.chains:
            return self.chains[(name, chain)]
        module = self.modules[name]
        driven = self.drivers(module)
        chains = self.modules[name].widths.get("scan_in", 1)
        target = f"scan_in[{chain}]" if chains > 1 else "scan_in"
        net = f"scan_out[{chain}]" if chains > 1 else "scan_out"
        order, inverted, seen = [], False, set()
        while net != target:
            if net in seen:
                raise ValueError(f"net {net} comes round a second time")
            seen.add(net)
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if module.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                raise ValueError(f"net {net} is an input other than {target}")
            if re.fullmatch(r"\d*'[bhd]\w+", net):
                raise ValueError(f"the chain is tied to {net}")
            if net not in driven:
                raise ValueError(f"net {net} has no driver")
            cell, instance, pin, connected = driven[net]
            kind = cell_kind(cell)
            if kind == "flop" and pin in ("Q", "Q_N"):
                order.append(instance)
                inverted ^= pin == "Q_N"
                net = connected["SCD"][0]
            elif kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = connected["A"][0]
            elif kind == "latch":
                net = connected["D"][0]
            elif cell in self.modules and self.modules[cell].instances and pin.startswith("scan_out"):
                inner = int(re.search(r"\[(\d+)\]", pin)[1]) if "[" in pin else 0
                inner_order, inner_inverted = self.trace(cell, inner)
                order += [f"{instance}/{flop}" for flop in inner_order]
                inverted ^= inner_inverted
                width = len(connected["scan_in"])
                net = connected["scan_in"][width - 1 - inner]
            else:
                raise ValueError(f"net {net} is driven by {cell} {instance} pin {pin}")
        order.reverse()
        self.chains[(name, chain)] = (order, inverted)
        return order, inverted


def read_order(path):
    """Chains as the stitch wrote them, {index: flops in shift order}.

    Two forms are read: lines of "CHAIN [POSITION] INSTANCE", with positions counted from scan_in, or the
    report of report_dft_plan -verbose, whose chains are numbered in the order it lists them.
    """
    chains = collections.defaultdict(list)
    report = None
    skipped = re.compile(r"\**$|\[(INFO|WARNING) |Report DFT Plan|Number of chains|Clock domain")
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.strip()
        if skipped.match(text):
            continue
        if match := re.match(r"Scan chain '(\S+)' has (\d+) cells", text):
            report = len(chains)
            chains[report] = []
        elif report is not None and (match := re.match(r"(\S+)( \(\S+, \S+\))?$", text)):
            chains[report].append(match[1].replace("\\", ""))
        elif report is None and (match := re.match(r"(\d+)\s+(?:(\d+)\s+)?(\S+)$", text)):
            chain = chains[int(match[1])]
            chain.append((int(match[2]) if match[2] else len(chain), match[3].replace("\\", "")))
        else:
            stop(f"cannot read {path}: {text}")
    if not chains:
        stop(f"no chain found in {path}")
    if report is None:
        for index, flops in chains.items():
            positions = sorted(flops)
            if [position for position, _ in positions] != list(range(len(positions))):
                stop(f"chain {index} in {path} does not number its flops 0 to {len(positions) - 1}")
            chains[index] = [name for _, name in positions]
    return dict(chains)


def kit_models(out):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2" / "lib"
    liberty = platform / "sg13g2_stdcell_typ_1p20V_25C.lib"
    srams = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    sram_models = [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [srams / f"{name}.v" for name in SRAMS]
    missing = [str(path) for path in [liberty] + sram_models if not path.is_file()]
    if missing:
        stop(f"kit files not found: {', '.join(missing)}")

    # Cells from their Liberty functions; the clock gates come from our own models.
    cells = out / "cells.v"
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; proc; opt_clean; write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not cells.is_file():
        stop(f"yosys could not model the cells: {result.stderr.strip()[-500:]}")
    return [str(cells), CLOCK_GATES], [str(path) for path in sram_models]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--partition-netlist", help="stitched partition netlist, for fcg_top")
    parser.add_argument("--order", help="chain order written by the stitch")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    netlists = [arguments.netlist]
    if arguments.level == "fcg_top":
        if not arguments.partition_netlist:
            stop("fcg_top needs --partition-netlist")
        netlists.insert(0, arguments.partition_netlist)
    missing = [path for path in netlists + ([arguments.order] if arguments.order else []) if not pathlib.Path(path).is_file()]
    if missing:
        stop(f"missing input {', '.join(missing)}")
    out = pathlib.Path(arguments.out) / arguments.level
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    cell_models, sram_models = kit_models(out)

    # Chains as stitched
    modules = read_modules(cell_models[:1], {})
    read_modules(netlists, modules)
    if arguments.level not in modules:
        stop(f"{arguments.level} is not defined in {', '.join(netlists)}")
    tracer = Tracer(modules)
    total = tracer.flops(arguments.level)
    traced = {}
    for chain in range(CHAINS[arguments.level]):
        try:
            order, inverted = tracer.trace(arguments.level, chain)
            traced[chain] = len(order)
            if inverted:
                fail(f"chain {chain} inverts between scan_in[{chain}] and scan_out[{chain}]")
        except ValueError as error:
            fail(f"chain {chain} cannot be traced back from its scan output: {error}")
    on_chains = sum(traced.values())
    message = f"{on_chains} of {total} scan flops lie on the traced chains"
    if on_chains != total or len(traced) != CHAINS[arguments.level]:
        fail(message)
    else:
        print(f"scan-shift: {message}")

    # Chain order written by the stitch
    listed = {}
    if arguments.order:
        for index, flops in read_order(arguments.order).items():
            listed[index] = len(flops)
            if index not in traced:
                fail(f"{arguments.order} lists chain {index}, which the netlist does not trace")
            elif flops != tracer.trace(arguments.level, index)[0]:
                fail(f"chain {index} in {arguments.order} lists {len(flops)} flops, the netlist chains {traced[index]}"
                     + (" in another order" if len(flops) == traced[index] else ""))

    # Simulation
    flush = (max(traced.values()) if len(traced) == CHAINS[arguments.level] else total) + 16
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--top-module", "scan_shift_tb",
               f"-DFLUSH={flush}", "-DFUNCTIONAL", "-Mdir", str(build)]
    if arguments.level == "fcg_top":
        command.append("-DFCG_TOP")
    command += cell_models + sram_models + netlists + [BENCH]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"verilator did not run: {error}")
    (out / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        stop(f"verilator exited with {compiled.returncode}, see {out}/compile.log")
    try:
        run = subprocess.run([str(build / "Vscan_shift_tb")], capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"the simulation did not finish: {error}")
    (out / "run.log").write_text(run.stdout + run.stderr)

    measured = collections.defaultdict(dict)
    done = False
    for line in run.stdout.splitlines():
        if match := re.match(r"chain (\d+) pattern ([01]{4}) length (\d+|none) (intact|broken.*)$", line):
            measured[int(match[1])][match[2]] = (match[3], match[4])
        elif line == "scan shift done":
            done = True
        elif not line.startswith("- ") and line.strip():
            fail(f"unparsed line from the simulation: {line}")
    if run.returncode != 0 or not done:
        fail(f"the simulation exited with {run.returncode} before it finished, see {out}/run.log")
    seconds = time.monotonic() - started

    # Results
    print(f"\n{'chain':>5}  {'traced':>6}  {'listed':>6}  " + "  ".join(f"{pattern:>16}" for pattern in PATTERNS))
    for chain in range(CHAINS[arguments.level]):
        cells = []
        for pattern in PATTERNS:
            length, verdict = measured[chain].get(pattern, ("none", "not run"))
            cells.append(f"{length:>5} {verdict.split(':')[0]:>10}")
            if verdict != "intact":
                fail(f"chain {chain} pattern {pattern}: {verdict}")
            elif chain not in traced or length != str(traced[chain]):
                fail(f"chain {chain} pattern {pattern}: shifted through {length} flops, the netlist chains {traced.get(chain, 'none')}")
        listed_length = str(listed[chain]) if chain in listed else "-"
        print(f"{chain:>5}  {traced.get(chain, 'none'):>6}  {listed_length:>6}  " + "  ".join(cells))
    print()

    if failures:
        print(f"scan-shift: {len(failures)} failed ({seconds:.0f} s)")
        sys.exit(1)
    print(f"scan-shift: pass {arguments.level}, {CHAINS[arguments.level]} chains intact ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
