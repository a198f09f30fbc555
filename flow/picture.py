# Layout picture of a placed DEF: klayout -zz -r flow/picture.py, with PICTURE_DEF,
# PICTURE_LEFS (space-separated), PICTURE_PNG and PICTURE_WIDTH set. Cells are
# coloured by the unit that holds them, spare cells and the outline are black, macros
# are grey.
import os
import re

import pya

COLOURS = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3, 0xff7f00, 0xa65628, 0xf781bf, 0x17becf,
           0xbcbd22, 0x1f77b4, 0xd62728, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f]

# SIZES FROM LEF
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + os.environ.get("PICTURE_LEFS", "").split()
sizes = {}
macro_names = set()
for path in lefs:
    name = None
    for line in open(path):
        if match := re.match(r"\s*MACRO\s+(\S+)", line):
            name = match.group(1)
        elif name and (match := re.match(r"\s*CLASS\s+(\S+)", line)):
            if match.group(1) == "BLOCK":
                macro_names.add(name)
        elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
            sizes[name] = (float(match.group(1)), float(match.group(2)))

# PLACEMENT FROM DEF
text = open(os.environ["PICTURE_DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
spare_layer = layout.layer(3, 0)
unit_layers = {}
for entry in section.split(";"):
    match = pattern.search(entry)
    if not match:
        continue
    instance, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master in macro_names:
        top.shapes(macro_layer).insert(box)
        continue
    if instance.startswith("spare_"):
        top.shapes(spare_layer).insert(box)
        continue
    unit = instance.replace("\\", "").split(".")[0].split("/")[0]
    unit = unit if unit.startswith("u_") else "other"
    if unit not in unit_layers:
        unit_layers[unit] = layout.layer(10 + len(unit_layers), 0)
    top.shapes(unit_layers[unit]).insert(box)
top.shapes(outline).insert(pya.Box(*die))

# DRAWING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
def add(layer, fill, frame, dither, width=1):
    info = view.cellview(index).layout().get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
add(outline, 0x000000, 0x000000, 1)
add(macro_layer, 0x909090, 0x404040, 0)
for number, layer in enumerate(unit_layers.values()):
    colour = COLOURS[number % len(COLOURS)]
    add(layer, colour, colour, 0)

# Spare cells are drawn black, each with a frame of a few um so that a group
# shows at the picture's scale
add(spare_layer, 0x000000, 0x000000, 0, 4)
view.max_hier()
view.zoom_box(pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units).enlarged(5, 5))
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = max(1, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(os.environ["PICTURE_PNG"], width, height)
