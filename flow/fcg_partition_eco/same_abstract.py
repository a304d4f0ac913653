"""Compares the outline and pins of two abstracts of fcg_partition."""

import re
import sys


def abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if macro is None:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    outline = [
        line.strip()
        for line in body.splitlines()
        if re.match(r"\s*(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY)\b", line)
    ]
    pins = {
        name: " ".join(block.split())
        for name, block in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body, re.S | re.M)
    }
    return outline, pins


frozen_outline, frozen_pins = abstract(sys.argv[1])
eco_outline, eco_pins = abstract(sys.argv[2])

failures = []
if eco_outline != frozen_outline:
    failures.append(f"outline {eco_outline} against {frozen_outline}")
for name in sorted(set(frozen_pins) | set(eco_pins)):
    if name not in eco_pins:
        failures.append(f"pin {name} is missing")
    elif name not in frozen_pins:
        failures.append(f"pin {name} is new")
    elif eco_pins[name] != frozen_pins[name]:
        failures.append(f"pin {name} differs")

if failures:
    print(f"abstract: {sys.argv[2]} differs from {sys.argv[1]}")
    for failure in failures:
        print(f"  {failure}")
    sys.exit(1)
print(f"abstract: outline ({' '.join(frozen_outline)}) and {len(frozen_pins)} pins equal the frozen LEF's")
