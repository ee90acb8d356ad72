import os
import re
import sys
import time

import pya

start = time.time()
def_path = os.environ["PICTURE_DEF"]
netlist_path = os.environ["PICTURE_NETLIST"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "2000"))
lef_paths = os.environ["PICTURE_LEFS"].split()

# UNIT GROUPS
# Label, colour and the name prefixes of the cells that belong to the group.
GROUPS = [
    ("capture", 0x8C564B, ["u_capture."]),
    ("lane 0", 0x17BECF, ["lane[0].u_lane."]),
    ("lane 1", 0x1F77B4, ["lane[1].u_lane."]),
    ("lane 2", 0x9467BD, ["lane[2].u_lane."]),
    ("lane 3", 0x393B79, ["lane[3].u_lane."]),
    ("crossbar", 0xFF7F0E, ["u_crossbar."]),
    ("combiner, equalizer", 0x2CA02C, ["u_combiner.", "u_equalizer."]),
    ("SOVA detector", 0xD62728, ["u_sova."]),
    ("output", 0xE377C2, ["u_output."]),
    ("AHB, CDC, control", 0xBCBD22,
     ["u_ahb_slave.", "u_cdc.", "u_control.", "u_reset_sync.", "u_gate_"]),
    ("clock and scan trees", 0x808080,
     ["clkbuf_", "hclk_delay", "scan_en_tree_", "scan_lockup_"]),
]
TREES = 10
BANK_FILL = 0xE4E4E4
BANK_FRAME = 0x707070

# KLayout ends with status 0 when sys.exit is given a message, so the message
# and the status go separately.
def fail(message):
    print(f"unit_picture: error: {message}", file=sys.stderr)
    sys.exit(1)

def fixed_group(name):
    for index, (_, _, prefixes) in enumerate(GROUPS):
        if name.startswith(tuple(prefixes)):
            return index
    return None

# CELL SIZES
sizes = {}
physical = set()
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1:3] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
                physical.add(macro)
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None

# PLACEMENT
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
placement = {}
banks = []
with open(def_path) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = pya.Box(*numbers[:4])
        elif line.startswith("END COMPONENTS"):
            break
        else:
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master in physical:
                continue
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            box = pya.Box(int(x), int(y), int(x) + round(w * units), int(y) + round(h * units))
            if master.startswith("fakeram"):
                banks.append(box)
            else:
                placement[name.replace("\\", "")] = box

# CONNECTIVITY
# Clock, scan-enable and scan-chain pins say nothing about the unit a cell
# serves, so they are left out of the vote.
IGNORED_PINS = {"CLK", "SE", "SI"}
with open(netlist_path) as netlist:
    text = netlist.read()
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
names = []
nets = {}
for match in instance.finditer(text):
    master, name, pins = match.groups()
    name = name.lstrip("\\")
    if master == "module" or name not in placement:
        continue
    cell = len(names)
    names.append(name)
    for pin, net in connection.findall(pins):
        if net and pin not in IGNORED_PINS:
            nets.setdefault(net, []).append(cell)
del text
if len(names) != len(placement):
    fail(f"{len(placement) - len(names)} placed cells are missing from {netlist_path}")

# ATTRIBUTION
# A cell without a unit in its name takes the unit of most of its neighbours,
# in sweeps until no cell changes. The few left over sit only on scan and clock
# pins or ports, and join the trees.
group = [fixed_group(name) for name in names]
free = [cell for cell, index in enumerate(group) if index is None]
neighbours = {cell: [] for cell in free}
for cells in nets.values():
    for cell in cells:
        if cell in neighbours:
            neighbours[cell].extend(other for other in cells if other != cell)

for sweep in range(50):
    changes = 0
    for cell in free:
        votes = {}
        for other in neighbours[cell]:
            index = group[other]
            if index is not None and index < TREES:
                votes[index] = votes.get(index, 0) + 1
        if votes:
            best = max(sorted(votes), key=votes.get)
            if best != group[cell]:
                group[cell] = best
                changes += 1
    if changes == 0:
        break
unattributed = [cell for cell in free if group[cell] is None]
for cell in unattributed:
    group[cell] = TREES
print(f"unit_picture: {len(free)} cells attributed in {sweep + 1} sweeps, {len(unattributed)} of them to the trees")

# DRAWING
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
bank_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

counts = [0] * len(GROUPS)
for cell, name in enumerate(names):
    counts[group[cell]] += 1
    top.shapes(layers[group[cell]]).insert(placement[name])
for box in banks:
    top.shapes(bank_layer).insert(box)
top.shapes(die_layer).insert(die)

# LEGEND
# The legend is drawn in layout units under the die, so that it scales with
# the picture and stays readable at the README's width.
margin = die.width() // 80
text_height = die.width() // 55
row_pitch = text_height * 3 // 2
columns = 3
entries = [("SRAM bank", None)] + [
    (label, index) for index, (label, _, _) in enumerate(GROUPS) if counts[index]]
rows = (len(entries) + columns - 1) // columns
column_pitch = (die.width() - margin) // columns
generator = pya.TextGenerator.default_generator()
magnification = text_height / (generator.height() * generator.dbu() * units)
legend_top = die.bottom - margin * 2
for position, (label, index) in enumerate(entries):
    x = die.left + (position // rows) * column_pitch
    y = legend_top - (position % rows + 1) * row_pitch
    swatch = pya.Box(x, y, x + text_height, y + text_height)
    top.shapes(bank_layer if index is None else layers[index]).insert(swatch)
    glyphs = generator.text(label, layout.dbu, magnification)
    glyphs.move(x + text_height * 3 // 2, y)
    top.shapes(text_layer).insert(glyphs)
frame = pya.Box(die.left - margin, legend_top - rows * row_pitch - margin * 2, die.right + margin, die.top + margin)

# IMAGE
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

def add_layer(layer, fill, frame_colour, hollow=False, thin=False):
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = 1 if hollow else 0
    if thin:
        properties.width = 1
    view.insert_layer(view.end_layers(), properties)

add_layer(text_layer, 0x000000, 0x000000)
add_layer(die_layer, 0x000000, 0x000000, hollow=True)
for index, (_, colour, _) in enumerate(GROUPS):
    add_layer(layers[index], colour, colour, thin=True)
add_layer(bank_layer, BANK_FILL, BANK_FRAME)

# KLayout counts the line width in oversampled pixels, so it is scaled up.
oversampling = 3
height = round(width * frame.height() / frame.width())
line_width = oversampling * max(1, round(width / 800))
view.save_image_with_options(png_path, width, height, line_width, oversampling, 0, frame.to_dtype(layout.dbu), False)

for index, (label, _, _) in enumerate(GROUPS):
    print(f"unit_picture: {label:22s} {counts[index]:7d} cells")
print(f"unit_picture: {len(banks)} banks, {len(names)} cells, wrote {png_path} "
      f"({width} x {height}) in {time.time() - start:.0f} s")
