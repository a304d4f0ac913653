# Layouts for the strict antenna check's self-test, from the kit's standard-cell GDS
# Run as: klayout -zz -r scripts/antenna_cells.py -rd library=sg13g2_stdcell.gds -rd out=FOLDER
# Each case is written as FOLDER/CASE/final.gds with a DEF of its cells beside it:
#   bad   an sg13g2_inv_1 whose input has a 40 um x 40 um Metal2 plate through a Via1, and no driver
#   good  the same, with an sg13g2_antennanp joined to the input by Metal1
#   late  a 20 um x 20 um Metal1 plate on the input, with the diode joined only through Metal2:
#         the kit's deck takes the diode for the whole net, the strict deck sees the plate etched first

import os

import pya

INVERTER = "sg13g2_inv_1"
DIODE = "sg13g2_antennanp"
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)
PIN_LABEL = (8, 25)
VIA_SIZE = 0.19
# The inverter stands at the origin; the diode abuts it on the left in good, and stands apart in late.
DIODE_PLACE = {"good": -1.44, "late": 10.0}

LIBRARY_GDS = globals()["library"]
OUT = globals()["out"]
library = pya.Layout()
library.read(LIBRARY_GDS)


def pin_box(cell_name, pin):
    """Spot of the pin's label, checked to lie on a drawn Metal1 shape of the cell"""
    cell = library.cell(cell_name)
    label_layer = library.find_layer(*PIN_LABEL)
    metal_layer = library.find_layer(*METAL1)
    if cell is None or label_layer is None or metal_layer is None:
        raise SystemExit(f"antenna cells: {cell_name} or its Metal1 layers are not in the library")
    for label in cell.shapes(label_layer).each():
        if label.is_text() and label.text_string == pin:
            spot = label.text_dpos
            for shape in cell.shapes(metal_layer).each():
                if shape.dpolygon.inside(spot):
                    return spot
    raise SystemExit(f"antenna cells: no Metal1 shape under pin {pin} of {cell_name}")


def via(centre):
    half = VIA_SIZE / 2
    return pya.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def strip(start, end, width=0.2):
    """A horizontal strip of the given width from start to end, both ends covered by a via's size"""
    half = width / 2
    reach = VIA_SIZE / 2
    return pya.DBox(min(start.x, end.x) - reach, start.y - half, max(start.x, end.x) + reach, start.y + half)


def write_case(case):
    layout = pya.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(f"antenna_{case}")
    metal1, via1, metal2 = (layout.layer(*spec) for spec in (METAL1, VIA1, METAL2))
    placed = {}

    def place(cell_name, name, x):
        target = layout.create_cell(cell_name)
        target.copy_tree(library.cell(cell_name))
        top.insert(pya.DCellInstArray(target.cell_index(), pya.DTrans(x, 0)))
        placed[name] = (cell_name, x)

    place(INVERTER, "u_inv", 0.0)
    gate_pin = pin_box(INVERTER, "A")
    if case in ("bad", "good"):
        # Via1 on the input, and a Metal2 strip to the plate on the right of the cell
        top.shapes(via1).insert(via(gate_pin))
        plate = pya.DBox(5.0, -20.0, 45.0, 20.0)
        top.shapes(metal2).insert(strip(gate_pin, pya.DPoint(plate.left, gate_pin.y)))
        top.shapes(metal2).insert(plate)
    else:
        # Metal1 strip out of the cell on the left, to the plate
        plate = pya.DBox(-22.0, -10.0, -2.0, 10.0)
        top.shapes(metal1).insert(strip(gate_pin, pya.DPoint(plate.right, gate_pin.y)))
        top.shapes(metal1).insert(plate)
    if case in DIODE_PLACE:
        x = DIODE_PLACE[case]
        place(DIODE, "u_diode", x)
        spot = pin_box(DIODE, "A")
        diode_pin = pya.DPoint(spot.x + x, spot.y)
        joint = pya.DPoint(diode_pin.x, gate_pin.y)
        if case == "good":
            top.shapes(metal1).insert(strip(joint, gate_pin))
        else:
            top.shapes(via1).insert(via(diode_pin))
            top.shapes(via1).insert(via(gate_pin))
            top.shapes(metal2).insert(strip(joint, gate_pin))
            top.shapes(metal2).insert(pya.DBox(diode_pin.x - 0.1, min(joint.y, diode_pin.y) - 0.1,
                                               diode_pin.x + 0.1, max(joint.y, diode_pin.y) + 0.1))

    folder = os.path.join(OUT, case)
    os.makedirs(folder, exist_ok=True)
    layout.write(os.path.join(folder, "final.gds"))

    # DEF of the placed cells, for the check's naming of components
    units = round(1 / layout.dbu)
    box = top.dbbox()
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {top.name} ;",
             f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( {round(box.left * units)} {round(box.bottom * units)} ) "
             f"( {round(box.right * units)} {round(box.top * units)} ) ;",
             f"COMPONENTS {len(placed)} ;"]
    for name, (cell_name, x) in placed.items():
        lines.append(f"    - {name} {cell_name} + PLACED ( {round(x * units)} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(os.path.join(folder, "final.def"), "w") as stream:
        stream.write("\n".join(lines))
    print(f"antenna cells: {case}: {os.path.join(folder, 'final.gds')}, top cell {top.name}")


for case in ("bad", "good", "late"):
    write_case(case)
