import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py DEF PNG [WIDTH]
def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# UNITS AND COLOURS
# Flops keep their unit's name in the flat netlist; other cells are drawn grey.
units = [
    ("SRAM", r"g_bank", "#3060c0"),
    ("lanes", r"g_lane", "#e03030"),
    ("column scaler", r"u_colscale\.(?!pivot)", "#f09020"),
    ("pivot unit", r"u_colscale\.pivot", "#c0a000"),
    ("crossbar", r"u_bank_xbar", "#20a060"),
    ("sequencer", r"u_seq", "#a040c0"),
    ("pass-through", r"u_passthru", "#00a0c0"),
    ("streams", r"u_stream_", "#804000"),
    ("register port", r"u_regs", "#ff40a0"),
]
other = ("other cells", None, "#c8c8c8")

# CELL SIZES
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"):
    master = None
    for line in open(os.path.join(platform, "lef", name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# PLACED CELLS
text = open(def_file).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_box = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

# DRAW ONE BOX A CELL
picture = db.Layout()
picture.dbu = 1.0 / units_per_micron
canvas = picture.create_cell("placement")
layers = {}
for number, (name, pattern, colour) in enumerate(units + [other]):
    layers[name] = picture.layer(number, 0, name)
canvas.shapes(picture.layer(100, 0, "die")).insert(db.Box(*die_box))
for entry in components.split(";"):
    found = placement.search(entry)
    if not found:
        continue
    name, master, x, y, orientation = found.groups()
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width_um, height_um = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    unit = other[0]
    for candidate, pattern, colour in units:
        if re.match(pattern, name.replace("\\", "")):
            unit = candidate
            break
    x, y = int(x), int(y)
    box = db.Box(x, y, x + int(width_um * units_per_micron), y + int(height_um * units_per_micron))
    canvas.shapes(layers[unit]).insert(box)

# RENDER
view = lay.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, (name, pattern, colour) in enumerate(units + [other]):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = "100/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
height = int(width * (die_box[3] - die_box[1]) / (die_box[2] - die_box[0]))
view.save_image(png_file, width, height)
print("wrote", png_file, width, "x", height)
