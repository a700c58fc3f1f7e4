"""Placement picture with the cells of each unit in their own colour, from a placed or routed DEF."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Units by instance prefix, west to east in the data flow
UNITS = [
    ("capture", ("u_ref_capture", "u_obs_capture"), 0x1f77b4),
    ("frontend", ("u_frontend",), 0xff7f0e),
    ("lanes", ("g_lane",), 0x2ca02c),
    ("filter_sum, residual", ("u_filter_sum", "u_residual"), 0x17becf),
    ("dump", ("u_dump",), 0x9467bd),
    ("solver", ("u_solver",), 0xd62728),
    ("sequencer", ("u_sequencer",), 0x8c564b),
    ("output", ("u_output",), 0xe377c2),
    ("lite_regs", ("u_lite_regs",), 0xbcbd22),
    ("clock tree", ("clkbuf", "clkload", "lite_pad", "clk_pad"), 0x000000),
]
OTHER = ("other logic", 0xb0b0b0)
MACRO = ("SRAM", 0x404040)
SKIP = re.compile(r"^(TAPCELL|FILLER|PHY_|fill|decap)", re.IGNORECASE)

# Cell sizes from the LEFs
sizes = {}
for name in sorted(os.listdir(lef_dir)):
    if not name.endswith(".lef") or "tech" in name:
        continue
    master = None
    with open(os.path.join(lef_dir, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))

# Components and die from the DEF
units_of = {}
cells = []
die = None
dbu = 1000.0
inside = False
with open(definition) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(v) for v in re.findall(r"-?\d+", line)]
            die = [v / dbu for v in numbers]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("-"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                cells.append(match.groups())

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
entries = [(label, prefixes, colour) for label, prefixes, colour in UNITS] + [(OTHER[0], (), OTHER[1]),
                                                                              (MACRO[0], (), MACRO[1])]
layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(entries)}
counts = {label: 0 for label, _, _ in entries}

for name, master, x, y, orient in cells:
    name = name.replace("\\", "")
    if SKIP.match(name) or SKIP.match(master):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fake"):
        label = MACRO[0]
    else:
        label = OTHER[0]
        for unit, prefixes, _ in UNITS:
            if name.startswith(prefixes):
                label = unit
                break
    counts[label] += 1
    left = float(x) / dbu
    bottom = float(y) / dbu
    top.shapes(layers[label]).insert(db.DBox(left, bottom, left + width, bottom + height))

if die:
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

# Legend below the die
legend = layout.layer(101, 0)
for index, (label, _, _) in enumerate(entries):
    row_y = -8.0 - 7.0 * (index % 5)
    column_x = 80.0 * (index // 5)
    top.shapes(layers[label]).insert(db.DBox(column_x, row_y, column_x + 5.0, row_y + 5.0))
    text = db.DText("%s (%d)" % (label, counts[label]), db.DTrans(db.DVector(column_x + 7.0, row_y + 1.0)))
    top.shapes(legend).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "4")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "units"
for label, _, colour in entries:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % (layout.get_info(layers[label]).layer)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, colour in ((100, 0x000000), (101, 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1000)
for label, _, _ in entries:
    print("%-22s %7d" % (label, counts[label]))
