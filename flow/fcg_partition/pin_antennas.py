"""Adds each pin's antenna areas, taken from the routed partition, to its abstract."""

import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PARTITION_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
lef_path = os.environ["VIEW_OUT"]


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / (dbu * dbu)


def add(areas, layer, area):
    areas[layer] = areas.get(layer, 0.0) + area


# Metal and cut areas of the net's routing inside the partition, by layer
def routed_areas(net):
    metal = {}
    cut = {}
    wire = net.getWire()
    if wire is None:
        sys.exit(f"net {net.getName()} of a pin has no routing")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if not shape.isVia():
                add(metal, segment.layer.getName(), box_area(shape))
                continue
            via = shape.getTechVia()
            if via is None:
                sys.exit(f"net {net.getName()} has a via that is not a technology via")
            for box in via.getBoxes():
                layer = box.getTechLayer()
                target = cut if layer.getType() == "CUT" else metal
                add(target, layer.getName(), box_area(box))
    return metal, cut


# Gate area of the inputs and diffusion area of the drivers and diodes on the net
def terminal_areas(net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        master_term = iterm.getMTerm()
        if iterm.isInputSignal() and master_term.hasDefaultAntennaModel():
            gate += sum(area for area, _ in master_term.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, _ in master_term.getDiffArea())
    return gate, diffusion


def pin_layer(bterm):
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    if len(layers) != 1:
        sys.exit(f"pin {bterm.getName()} is on {sorted(layers)}, not on one layer")
    return layers.pop()


def routing_level(name):
    return database.getTech().findLayer(name).getRoutingLevel()


# LEF lines of one pin
# The kit's metal rule is cumulative, so the top needs the largest ratio that
# the partition's own metal already puts on a gate behind the pin. It is
# taken as the net's whole metal at and below the pin layer over its whole
# gate area, because every wire of the net is joined to every gate once the
# pin layer is made. The cut rule is per layer, so the cut areas go in as
# they are.
def antenna_lines(bterm):
    net = bterm.getNet()
    metal, cut = routed_areas(net)
    gate, diffusion = terminal_areas(net)
    layer = pin_layer(bterm)
    lines = []
    for name in sorted(metal, key=routing_level):
        lines.append(f"ANTENNAPARTIALMETALAREA {metal[name]:.4f} LAYER {name} ;")
    for name in sorted(cut):
        lines.append(f"ANTENNAPARTIALCUTAREA {cut[name]:.4f} LAYER {name} ;")
    if diffusion > 0:
        lines.append(f"ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
    if gate > 0:
        below = sum(area for name, area in metal.items() if routing_level(name) <= routing_level(layer))
        lines.append("ANTENNAMODEL OXIDE1 ;")
        lines.append(f"ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        lines.append(f"ANTENNAMAXAREACAR {below / gate:.4f} LAYER {layer} ;")
    if gate == 0 and diffusion == 0:
        sys.exit(f"pin {bterm.getName()} reaches neither a gate nor a diffusion")
    return lines


text = open(lef_path).read()
written = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = re.escape(bterm.getName())
    pattern = re.compile(rf"(^(\s*)PIN {name}\n(?:(?!\s*END ).*\n)*?\s*USE SIGNAL ;\n)", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"{lef_path}: pin {bterm.getName()} has no USE SIGNAL line")
    indent = match.group(2) + "  "
    insert = "".join(f"{indent}{line}\n" for line in antenna_lines(bterm))
    text = text[: match.end()] + insert + text[match.end() :]
    written += 1

with open(lef_path, "w") as lef:
    lef.write(text)
print(f"antenna areas written for {written} pins")
