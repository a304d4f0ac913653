# Partition as a small PNG: standard cells, spare cells, SRAMs, halos and outline, and
# with routes=1 the signal and clock wires on Metal2 to Metal5

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.special_routing_suffix = ".SPECIAL"
options.lefdef_config.instance_property_name = 1
placed = pya.Layout()
placed.read(database, options)
top = placed.top_cell()

# One box for each cell or SRAM, on a layer for its kind
picture_layout = pya.Layout()
picture_layout.dbu = placed.dbu
picture_top = picture_layout.create_cell(top.name)
wires = ("Metal2", "Metal3", "Metal4", "Metal5")
layers = {}
for name in ("outline", "halo", "cells", "spares", "sram") + wires:
    layers[name] = picture_layout.layer(pya.LayerInfo(name))
picture_top.shapes(layers["outline"]).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        picture_top.shapes(layers["sram"]).insert(instance.bbox())
    elif str(instance.property(1)).startswith("spare_"):
        picture_top.shapes(layers["spares"]).insert(instance.bbox())
    elif instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_fill"):
        picture_top.shapes(layers["cells"]).insert(instance.bbox())
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name == "PLACEMENT_BLK":
        picture_top.shapes(layers["halo"]).insert(top.shapes(index))
    elif globals().get("routes") == "1" and info.name in wires and info.datatype == 0:
        picture_top.shapes(layers[info.name]).insert(top.shapes(index))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.max_hier()
view.clear_layers()

# Later entries are drawn on top
styles = [
    ("outline", 0x404040, 1),
    ("halo", 0xf2d2c8, 0),
    ("cells", 0x6f9fd0, 0),
    ("spares", 0xd02020, 0),
    ("sram", 0x8a7560, 0),
    ("Metal2", 0x3a9a3a, 0),
    ("Metal3", 0x2f5fb0, 0),
    ("Metal4", 0xd08a20, 0),
    ("Metal5", 0xa03090, 0),
]
for name, color, dither in styles:
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(picture, int(width), int(height))
