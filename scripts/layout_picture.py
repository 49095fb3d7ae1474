import os
import re
import sys
from collections import Counter

# usage: layout_picture.py DEF PNG [WIDTH]
#        layout_picture.py --self-test DEF

# UNITS AND COLOURS
# Registers keep their unit's name in the flat netlist. Every other cell takes its unit from the registers
# it connects to.
units = [
    ("SRAM", r"g_bank", "#3060c0"),
    ("lanes", r"g_lane", "#e03030"),
    ("pivot unit", r"u_colscale\.pivot\.", "#c0a000"),
    ("column scaler", r"u_colscale\.", "#f09020"),
    ("crossbar", r"u_bank_xbar", "#20a060"),
    ("sequencer", r"u_seq", "#a040c0"),
    ("pass-through", r"u_passthru", "#00a0c0"),
    ("streams", r"u_stream_", "#804000"),
    ("register port", r"u_regs", "#ff40a0"),
    ("top level", r"(pack|reset)\W", "#90d000"),     # word pack and core reset
    ("clock tree", None, "#000000"),
]
order = {name: index for index, (name, pattern, colour) in enumerate(units)}
unassigned = ("no unit", None, "#c8c8c8")
largest_unassigned_share = 0.02

sram_masters = {"fakeram_256x128"}
clock_pins = {"CLK", "GCLK", "clk"}
scan_pins = {"SI", "SE"}
physical_prefixes = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    raise ValueError(message)


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL")) or master in sram_masters


# CELL SIZES
def read_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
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
    return sizes


def section(text, keyword):
    start = re.search(r"^%s \d+ ;" % keyword, text, re.M)
    end = text.find("\nEND %s" % keyword)
    if not start or end < 0:
        fail("no %s section" % keyword)
    return text[start.end():end]


# PLACED CELLS
def read_cells(text, sizes):
    placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    cells = {}
    for entry in section(text, "COMPONENTS").split(";")[:-1]:
        found = placement.search(entry)
        if not found:
            fail("component not placed: %s" % " ".join(entry.split()))
        name, master, x, y, orientation = found.groups()
        if master not in sizes:
            fail("no LEF size for %s (%s)" % (master, name))
        cells[name] = (master, int(x), int(y), orientation)
    return cells


# NETS
# Each net is kept as its list of cells, once with every pin and once without the scan pins, so the scan
# chains do not join units in the first pass. Nets on a clock pin are left out of both.
def read_nets(text, cells):
    functional = []
    everything = []
    clock_cells = set()
    for entry in section(text, "NETS").split(";")[:-1]:
        head = entry.split("+", 1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        members = [(cell, pin) for cell, pin in pins if cell not in ("PIN", "*")]
        for cell, pin in members:
            if cell not in cells:
                fail("net %s names unknown cell %s" % (head.split()[1], cell))
        if "+ USE CLOCK" in entry or any(pin in clock_pins for cell, pin in members):
            clock_cells.update(cell for cell, pin in members if not is_register(cells[cell][0]))
            continue
        everything.append([cell for cell, pin in members])
        functional.append([cell for cell, pin in members
                           if not (pin in scan_pins and is_register(cells[cell][0]))])
    return functional, everything, clock_cells


# SPREAD UNITS OVER THE NETS
# Breadth first from the given cells: a cell first reached in one step takes the unit that reaches it over
# the most connections, and the earlier unit of the list on a tie.
def spread(unit_of, sources, nets):
    nets_of = {}
    for index, members in enumerate(nets):
        for cell in members:
            nets_of.setdefault(cell, []).append(index)
    frontier = set(sources)
    while frontier:
        votes = {}
        touched = {index for cell in frontier for index in nets_of.get(cell, ())}
        for index in touched:
            tally = Counter(unit_of[cell] for cell in nets[index] if cell in frontier)
            for cell in nets[index]:
                if cell not in unit_of:
                    votes.setdefault(cell, Counter()).update(tally)
        for cell, count in votes.items():
            unit_of[cell] = max(count, key=lambda unit: (count[unit], -order[unit]))
        frontier = set(votes)


def assign_units(text, sizes):
    cells = read_cells(text, sizes)
    functional, everything, clock_cells = read_nets(text, cells)

    # registers and clock tree
    unit_of = {}
    for name, (master, x, y, orientation) in cells.items():
        if master.startswith(physical_prefixes):
            continue
        if master.startswith("ICG") or name in clock_cells:
            unit_of[name] = "clock tree"
        elif is_register(master):
            plain_name = name.replace("\\", "")
            for unit, pattern, colour in units:
                if pattern and re.match(pattern, plain_name):
                    unit_of[name] = unit
                    break

    # logic, then scan buffers
    # SRAMs spread no unit, because the read muxes and write buffers around them belong to the crossbar
    # and the units that read the banks.
    sources = [cell for cell, unit in unit_of.items() if unit != "clock tree" and cells[cell][0] not in sram_masters]
    spread(unit_of, sources, functional)
    sources = [cell for cell, unit in unit_of.items() if unit != "clock tree" and cells[cell][0] not in sram_masters]
    spread(unit_of, sources, everything)

    # counts
    counts = Counter()
    standard_cells = 0
    for name, (master, x, y, orientation) in cells.items():
        if master.startswith(physical_prefixes):
            continue
        counts[unit_of.get(name, unassigned[0])] += 1
        if master not in sram_masters:
            standard_cells += 1
    print("%-16s %7s" % ("unit", "cells"))
    for unit, pattern, colour in units + [unassigned]:
        print("%-16s %7d" % (unit, counts[unit]))
    print("%-16s %7d" % ("standard cells", standard_cells))
    share = counts[unassigned[0]] / max(standard_cells, 1)
    if standard_cells == 0 or share > largest_unassigned_share:
        fail("%d of %d standard cells (%.1f%%) have no unit, more than %.0f%%"
             % (counts[unassigned[0]], standard_cells, 100 * share, 100 * largest_unassigned_share))
    return cells, unit_of


# DRAW ONE BOX A CELL
def draw(text, cells, unit_of, sizes, png_file, width):
    import klayout.db as db
    import klayout.lay as lay

    units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_box = [int(value) for value in
               re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    legend = units + [unassigned]
    picture = db.Layout()
    picture.dbu = 1.0 / units_per_micron
    canvas = picture.create_cell("placement")
    layers = {}
    for number, (name, pattern, colour) in enumerate(legend):
        layers[name] = picture.layer(number, 0, name)
    canvas.shapes(picture.layer(100, 0, "die")).insert(db.Box(*die_box))
    for name, (master, x, y, orientation) in cells.items():
        if master.startswith(physical_prefixes):
            continue
        width_um, height_um = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width_um, height_um = height_um, width_um
        box = db.Box(x, y, x + int(width_um * units_per_micron), y + int(height_um * units_per_micron))
        canvas.shapes(layers[unit_of.get(name, unassigned[0])]).insert(box)

    # render
    view = lay.LayoutView()
    view.create_layout(False)
    view.active_cellview().layout().assign(picture)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for number, (name, pattern, colour) in enumerate(legend):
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


# SELF-TEST
# The good DEF must pass, and copies without the NETS section and with an empty one must fail.
def self_test(text, sizes):
    start = re.search(r"^NETS \d+ ;", text, re.M).start()
    end = text.index("END NETS", start) + len("END NETS")
    bad_inputs = [
        ("NETS section removed", text[:start] + text[end:]),
        ("NETS section emptied", text[:start] + "NETS 0 ;\nEND NETS" + text[end:]),
    ]
    print("good input:")
    assign_units(text, sizes)
    for title, bad_text in bad_inputs:
        print("%s:" % title)
        try:
            assign_units(bad_text, sizes)
        except ValueError as error:
            print("fails as it must:", error)
            continue
        sys.exit("self-test failed: %s was accepted" % title)
    print("self-test passed")


def main():
    sizes = read_sizes()
    try:
        if sys.argv[1] == "--self-test":
            self_test(open(sys.argv[2]).read(), sizes)
            return
        def_file, png_file = sys.argv[1], sys.argv[2]
        width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
        text = open(def_file).read()
        cells, unit_of = assign_units(text, sizes)
    except ValueError as error:
        sys.exit("layout_picture: %s" % error)
    draw(text, cells, unit_of, sizes, png_file, width)


if __name__ == "__main__":
    main()
