#!/usr/bin/env python3
"""Strict antenna check of a whole GDS, macros included, with the kit's KLayout deck made stricter at run time."""

import argparse
import collections
import math
import os
import pathlib
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck takes a net as protected when any diffusion joins it, on whatever metal. This sed judges
# every net against Ant.b and counts a layer's area as zero only where a diode or a driver already joins
# the net at that layer. No copy of the kit's deck is kept, only the command that makes one.
# Exit code 0 on a pass, 1 when the report has items, 2 when the check could not run.
STRICT_DECK = (
    "D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks\n"
    "sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
    "s/area(#{var})/area(d) > 0.16 ? 0 : &/' -e \"s|^ *script_dir = .*|script_dir = '$D'|\" "
    "$D/antenna.drc >strict.drc\n"
)

# Text of the kit's deck that each substitution takes, once before and the given number of times after
SUBSTITUTIONS = (
    ("the diode flag is 0 for every net", "area(d) > 0.16 ? 1 : 0", 0, "put('has_diode', 0)"),
    ("each layer's nets carry the diffusion", "{ var =>", 0, '{ "d" => diode, var =>'),
    ("a layer's area is 0 where diffusion joins", "area(#{var})", 1, "area(d) > 0.16 ? 0 : area(#{var})"),
)
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

# The deck's rules and its last log line, written before its last rule
METALS = (("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2"))
VIAS = (("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2"))
RATIO_TAG = {"Ant.a": "ratio", "Ant.c": "ratio"}
for _name, _tag in METALS:
    RATIO_TAG[f"Ant.b_{_name}"] = RATIO_TAG[f"Ant.e_{_name}"] = _tag
for _name, _tag in VIAS:
    RATIO_TAG[f"Ant.d_{_name}"] = RATIO_TAG[f"Ant.f_{_name}"] = _tag
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{name}" for rule in "be" for name, _ in METALS]
         + [f"Ant.{rule}_{name}" for rule in "df" for name, _ in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])
# The kit's limits, as the report's rule descriptions must state them
LIMITS = {"Ant.a": 200.0, "Ant.b": 200.0, "Ant.c": 20.0, "Ant.d": 20.0}
# signoff's notes on this kit let a ratio of up to 220 stand against a limit of 200. Such items are
# listed but do not fail the check.
STANDING = {"Ant.a": 220.0, "Ant.b": 220.0}
DECK_END = "Executing rule Ant.i"
LOG_TAIL = 20

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")


class CannotRun(Exception):
    pass


# Strict deck
def make_deck(out):
    """Writes out/strict.drc with STRICT_DECK and checks that each substitution took effect"""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    decks = os.path.join(pdk, DECKS)
    kit = pathlib.Path(decks, "antenna.drc")
    if not kit.is_file():
        raise CannotRun(f"no kit deck at {kit}")
    before = kit.read_text()
    for what, old, _, _ in SUBSTITUTIONS:
        if before.count(old) != 1:
            raise CannotRun(f"the kit's deck has '{old}' {before.count(old)} times, not once, for: {what}")
    if len(SCRIPT_DIR.findall(before)) != 1:
        raise CannotRun("the kit's deck has no single script_dir line")

    strict = out / "strict.drc"
    strict.unlink(missing_ok=True)
    done = subprocess.run(["bash", "-e", "-c", STRICT_DECK], cwd=out, env=dict(os.environ, PDK_ROOT=pdk),
                          capture_output=True, text=True)
    if done.returncode != 0 or not strict.is_file():
        raise CannotRun(f"the strict deck was not made (exit {done.returncode}): {done.stderr.strip()}")
    after = strict.read_text()
    for what, old, left, new in SUBSTITUTIONS:
        if after.count(old) != left or after.count(new) != 1:
            raise CannotRun(f"a substitution did not take effect, for: {what} ('{old}' {after.count(old)} "
                            f"times, '{new}' {after.count(new)} times)")
    lines = SCRIPT_DIR.findall(after)
    if lines != [f"script_dir = '{decks}'"]:
        raise CannotRun(f"the script_dir line did not take effect: {lines}")
    old_lines, new_lines = before.splitlines(), after.splitlines()
    changed = sum(1 for old, new in zip(old_lines, new_lines) if old != new)
    if len(old_lines) != len(new_lines) or changed != 4:
        raise CannotRun(f"the strict deck differs from the kit's in {changed} lines, not 4")
    return kit, strict


# KLayout run
def run_klayout(klayout, out, gds, top, report, threads, timeout):
    """Runs the strict deck in batch, in a session of its own, ended as a whole on the time-out"""
    log_path = out / "klayout.log"
    command = [klayout, "-b", "-r", "strict.drc", "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=out, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            code = None
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    return command, code, seconds, text


# Report reading
def unquote(name):
    name = (name or "").strip()
    if len(name) >= 2 and name[0] == name[-1] == "'":
        name = name[1:-1].replace("\\'", "'").replace("\\\\", "\\")
    return name


class Trans:
    """A KLayout complex transformation in um, read from its text: 'r90 *1 10,20' or 'm45 *1 10,20'"""

    def __init__(self, mag=1.0, angle=0.0, mirror=False, dx=0.0, dy=0.0):
        self.mag, self.angle, self.mirror, self.dx, self.dy = mag, angle, mirror, dx, dy

    @classmethod
    def parse(cls, text):
        trans = cls()
        for word in text.split():
            if word[0] in "rm" and re.fullmatch(NUMBER, word[1:]):
                trans.mirror = word[0] == "m"
                trans.angle = float(word[1:]) * (2 if trans.mirror else 1)
            elif word[0] == "*":
                trans.mag = float(word[1:])
            elif POINT.fullmatch(word):
                trans.dx, trans.dy = (float(value) for value in word.split(","))
            else:
                raise ValueError(f"transformation '{text}'")
        return trans

    def apply(self, x, y):
        if self.mirror:
            y = -y
        angle = math.radians(self.angle)
        cos, sin = math.cos(angle), math.sin(angle)
        return self.dx + self.mag * (cos * x - sin * y), self.dy + self.mag * (sin * x + cos * y)

    def then(self, inner):
        """This transformation after inner"""
        dx, dy = self.apply(inner.dx, inner.dy)
        angle = self.angle + (-inner.angle if self.mirror else inner.angle)
        return Trans(self.mag * inner.mag, angle, self.mirror != inner.mirror, dx, dy)

    def box(self, box):
        corners = [self.apply(x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
        xs, ys = [x for x, _ in corners], [y for _, y in corners]
        return (min(xs), min(ys), max(xs), max(ys))


Item = collections.namedtuple("Item", "rule cell box values")


def read_report(path):
    """Rule descriptions, the cells with their first placement, and the items of a .lyrdb"""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise CannotRun(f"report {path} cannot be read: {error}")
    if root.tag != "report-database":
        raise CannotRun(f"report {path} is not a report database")
    rules = {}

    def categories(element, prefix):
        for category in element.findall("category"):
            name = prefix + unquote(category.findtext("name"))
            rules[name] = category.findtext("description") or ""
            sub = category.find("categories")
            if sub is not None:
                categories(sub, name + ".")

    if root.find("categories") is not None:
        categories(root.find("categories"), "")
    top = unquote(root.findtext("top-cell"))
    cells = {}
    for cell in root.iterfind("cells/cell"):
        name = unquote(cell.findtext("name"))
        variant = (cell.findtext("variant") or "").strip()
        qualified = f"{name}:{variant}" if variant else name
        reference = cell.find("references/ref")
        parent = trans = None
        if reference is not None:
            parent = unquote(reference.findtext("parent"))
            trans = Trans.parse(reference.findtext("trans") or "r0 *1 0,0")
        cells[qualified] = (unquote(cell.findtext("layout-name")) or name, parent, trans)
    items = []
    for element in root.iterfind("items/item"):
        rule = unquote(element.findtext("category"))
        values, points = {}, []
        for value in element.iterfind("values/value"):
            text = (value.text or "").strip()
            tagged = re.match(r"^\[#?([^\]]*)\]\s*(.*)$", text)
            if tagged:
                kind, _, content = tagged[2].partition(":")
                try:
                    values[tagged[1]] = float(content) if kind.strip() in ("float", "int") else content.strip()
                except ValueError:
                    values[tagged[1]] = content.strip()
            else:
                points += [(float(x), float(y)) for x, y in POINT.findall(text)]
        box = None
        if points:
            xs, ys = [x for x, _ in points], [y for _, y in points]
            box = (min(xs), min(ys), max(xs), max(ys))
        items.append(Item(rule, unquote(element.findtext("cell")) or top, box, values))
    return top, rules, cells, items


def chain_to_top(cells, top, cell):
    """The cell's placement in the top through each cell's first reference in the report"""
    trans, seen = Trans(), set()
    while cell != top:
        if cell not in cells or cells[cell][1] is None or cell in seen:
            return None
        seen.add(cell)
        _, parent, inner = cells[cell]
        trans = inner.then(trans)
        cell = parent
    return trans


def layout_placements(gds, top, names, first):
    """For cells of the GDS: their number of placements in the top and up to `first` of them, or None
    when the klayout module is not there"""
    try:
        import klayout.db as db
    except ImportError:
        return None
    layout = db.Layout()
    layout.read(str(gds))
    top_cell = layout.cell(top)
    counts, result = {}, {}

    def count(index):
        if index == top_cell.cell_index():
            return 1
        if index not in counts:
            counts[index] = 0
            for parent in layout.cell(index).each_parent_inst():
                array = parent.child_inst().cell_inst
                counts[index] += count(parent.parent_cell_index()) * max(1, array.size())
        return counts[index]

    def each(index):
        if index == top_cell.cell_index():
            yield Trans()
            return
        for parent in layout.cell(index).each_parent_inst():
            instance = parent.child_inst()
            for member in instance.dcell_inst.each_cplx_trans():
                inner = Trans.parse(str(member))
                for outer in each(parent.parent_cell_index()):
                    yield outer.then(inner)

    for name in names:
        cell = layout.cell(name)
        if cell is None or top_cell is None:
            continue
        placements = []
        for trans in each(cell.cell_index()):
            placements.append(trans)
            if len(placements) >= first:
                break
        result[name] = (count(cell.cell_index()), placements)
    return result


# Components of the level's DEF, sized from the LEF macros
def lef_sizes(paths):
    sizes, missing = {}, []
    for path in paths:
        if not os.path.isfile(path):
            missing.append(path)
            continue
        macro = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes, missing


def def_components(path, sizes):
    """(name, macro, box in um) of each placed component, read up to the end of COMPONENTS"""
    units, inside, statement, components, unsized = 1000.0, False, [], [], set()
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            for word in words:
                if word != ";":
                    statement.append(word.rstrip(";"))
                if word.endswith(";"):
                    component = placed(statement, units, sizes, unsized)
                    if component:
                        components.append(component)
                    statement = []
    return components, unsized


def placed(words, units, sizes, unsized):
    if len(words) < 3 or words[0] != "-":
        return None
    name, macro = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and len(words) > index + 5 and words[index + 1] == "(":
            x, y, orient = float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5]
            if macro not in sizes:
                unsized.add(macro)
                return None
            width, height = sizes[macro]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            return name, macro, (x, y, x + width, y + height)
    return None


class Components:
    """The placed boxes on a grid, for finding the one that holds an item"""

    STEP = 50.0

    def __init__(self, components):
        self.grid = collections.defaultdict(list)
        for component in components:
            box = component[2]
            for ix in range(math.floor(box[0] / self.STEP), math.floor(box[2] / self.STEP) + 1):
                for iy in range(math.floor(box[1] / self.STEP), math.floor(box[3] / self.STEP) + 1):
                    self.grid[ix, iy].append(component)

    def holding(self, box):
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        key = (math.floor(centre[0] / self.STEP), math.floor(centre[1] / self.STEP))
        slack = 1e-6
        best = None
        for name, macro, placed_box in self.grid.get(key, ()):
            if (placed_box[0] - slack <= box[0] and placed_box[1] - slack <= box[1]
                    and placed_box[2] + slack >= box[2] and placed_box[3] + slack >= box[3]):
                area = (placed_box[2] - placed_box[0]) * (placed_box[3] - placed_box[1])
                if best is None or area < best[0]:
                    best = (area, f"{name} ({macro})")
        return best[1] if best else "unknown"


# An item of a 200 limit whose ratio is at most 220
def is_standing(item):
    bound = STANDING.get(item.rule.split("_")[0])
    value = item.values.get(RATIO_TAG.get(item.rule, ""))
    return bound is not None and isinstance(value, float) and value <= bound


# Item lines
def ratio_text(item):
    tag = RATIO_TAG.get(item.rule)
    if tag and isinstance(item.values.get(tag), float):
        limit = item.values.get("max_ratio", LIMITS.get(item.rule.split("_")[0]))
        text = f"ratio {item.values[tag]:.1f}" + (f" (limit {limit:g})" if isinstance(limit, float) else "")
        if isinstance(item.values.get("agate"), float):
            text += f", gate {item.values['agate']:.4g} um2, area {item.values.get('ametal', 0.0):.4g} um2"
        return text
    shown = [f"{name}={value:.4g}" if isinstance(value, float) else f"{name}={value}"
             for name, value in sorted(item.values.items())]
    return "values " + " ".join(shown) if shown else "no values"


def item_lines(items, top, cells, placements, components):
    lines = []
    for item in items:
        if item.box is None:
            lines.append(f"{item.rule}  no shape in the report  {ratio_text(item)}")
            continue
        layout_name = cells.get(item.cell, (item.cell, None, None))[0]
        where = ""
        if item.cell == top:
            boxes = [item.box]
        elif placements is not None and layout_name in placements:
            number, transforms = placements[layout_name]
            boxes = [trans.box(item.box) for trans in transforms]
            where = f"  in cell {layout_name}, placed {number} times" + (
                f", first {len(boxes)} shown" if number > len(boxes) else "")
        else:
            trans = chain_to_top(cells, top, item.cell)
            boxes = [trans.box(item.box)] if trans else []
            where = f"  in cell {layout_name}" + (", at its first placement" if trans else ", not placed in the top")
        if not boxes:
            lines.append(f"{item.rule}  in cell {layout_name}: no placement in the top  {ratio_text(item)}")
            continue
        centre = ((boxes[0][0] + boxes[0][2]) / 2, (boxes[0][1] + boxes[0][3]) / 2)
        line = f"{item.rule}  at ({centre[0]:.3f}, {centre[1]:.3f}) um  {ratio_text(item)}{where}"
        if components is not None:
            names = [components.holding(box) for box in boxes]
            line += "  component " + ", ".join(dict.fromkeys(names))
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path,
                        help="DEF of the level for naming components, by default final.def beside the GDS")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the sizes of the DEF's macros")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=90, help="minutes")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--print-limit", type=int, default=200, help="item lines printed, 0 for all")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary_path = out / "summary.txt"
    report = out / "antenna.lyrdb"
    for stale in (summary_path, report, out / "klayout.log"):
        stale.unlink(missing_ok=True)
    summary = [f"Strict antenna check of {args.gds}, top cell {args.top}"]

    def finish(verdict, code):
        print(verdict)
        summary_path.write_text("\n".join(summary + ["", verdict, ""]))
        sys.exit(code)

    try:
        gds = args.gds.resolve()
        if not gds.is_file():
            raise CannotRun(f"no GDS at {args.gds}")
        kit, strict = make_deck(out)
        summary += [f"Deck: {strict}, made from {kit} by", *("  " + line for line in STRICT_DECK.splitlines())]
        print(f"antenna-strict: {strict} made from the kit's deck; klayout runs with {args.threads} threads, "
              f"log in {out / 'klayout.log'}", flush=True)
        command, code, seconds, log = run_klayout(args.klayout, out, gds, args.top, report, args.threads,
                                                  args.timeout * 60)
        tail = log.splitlines()[-LOG_TAIL:]
        summary += [f"KLayout: {' '.join(command)}", f"  {seconds:.0f} s, exit {code}"]
        print(f"antenna-strict: klayout took {seconds:.0f} s, exit {code}")
        if code is None:
            raise CannotRun(f"klayout did not end within {args.timeout:g} minutes")
        if code != 0:
            raise CannotRun(f"klayout ended with exit {code}")
        if DECK_END not in log:
            raise CannotRun(f"klayout's log does not reach the deck's end ('{DECK_END}')")
        if not report.is_file():
            raise CannotRun(f"no report at {report}")
        top, rules, cells, items = read_report(report)
        if top != args.top:
            raise CannotRun(f"the report's top cell is {top}, not {args.top}")
        missing = [rule for rule in RULES if rule not in rules]
        if missing:
            raise CannotRun(f"the report lacks the rules {', '.join(missing)}")
        for rule, description in rules.items():
            limit = LIMITS.get(rule.split("_")[0])
            stated = re.search(rf"[:=]\s*({NUMBER})\.?\s*$", description)
            if limit is not None and (stated is None or float(stated[1]) != limit):
                raise CannotRun(f"{rule} states '{description}', not the kit's limit {limit:g}")
    except CannotRun as error:
        print(f"antenna-strict: {error}")
        summary.append(f"Check did not run: {error}")
        if (out / "klayout.log").is_file():
            tail = (out / "klayout.log").read_text(errors="replace").splitlines()[-LOG_TAIL:]
            summary += ["", "Last lines of klayout's log", *("  " + line for line in tail)]
            print("\n".join(tail))
        finish(f"ANTENNA STRICT FAIL: check did not run ({error})", 2)

    # Naming of components, a help only
    def_path = args.def_path or gds.parent / "final.def"
    components = None
    if def_path.is_file():
        sizes, missing_lefs = lef_sizes(args.lef)
        placed_components, unsized = def_components(def_path, sizes)
        components = Components(placed_components)
        note = f"Components: {len(placed_components)} placed in {def_path}, sized from {len(sizes)} LEF macros"
        if unsized:
            note += f"; no LEF size for {', '.join(sorted(unsized)[:8])}" + (" ..." if len(unsized) > 8 else "")
        if missing_lefs:
            note += f"; LEF files not found: {' '.join(missing_lefs)}"
        summary.append(note)
    else:
        summary.append(f"Components: no DEF at {def_path}, items are not named")
    inner_cells = {cells.get(item.cell, (item.cell,))[0] for item in items if item.cell != top}
    placements = layout_placements(gds, top, inner_cells, 4) if inner_cells else {}
    if inner_cells and placements is None:
        summary.append("Items inside cells are placed at their first placement (no klayout module)")

    # Counts and items. Every rule fails on an item: Ant.e and Ant.f cannot have any with the strict
    # deck's diode flag at 0, so an item there means that the deck is not the strict one.
    counts = collections.Counter(item.rule for item in items)
    unknown = sorted(set(counts) - set(rules))
    lines = item_lines(items, top, cells, placements, components)
    summary += ["", "Items per rule"] + [f"rule {rule}: {counts[rule]} items" for rule in list(rules) + unknown]
    summary += ["", f"Items ({len(items)})"] + ["  " + line for line in lines]
    summary += ["", "Last lines of klayout's log"] + ["  " + line for line in tail]
    for rule in list(rules) + unknown:
        if counts[rule]:
            print(f"antenna-strict: {rule}: {counts[rule]} items")
    shown = lines if args.print_limit <= 0 else lines[:args.print_limit]
    for line in shown:
        print(f"  {line}")
    if len(shown) < len(lines):
        print(f"  ... {len(lines) - len(shown)} more items in {summary_path}")
    print(f"antenna-strict: summary in {summary_path}")
    standing = [item for item in items if is_standing(item)]
    if standing:
        summary.append(f"Items at a ratio that may stand (up to 220 against 200): {len(standing)}")
        print(f"antenna-strict: {len(standing)} items at a ratio of 200 to 220, which may stand")
    failing = len(items) - len(standing)
    if failing:
        finish(f"ANTENNA STRICT FAIL: {failing} items" + (f" ({len(standing)} more may stand)" if standing else ""), 1)
    finish("ANTENNA STRICT PASS" + (f" ({len(standing)} items may stand)" if standing else ""), 0)


if __name__ == "__main__":
    main()
