# Layout picture by unit

# Run with: klayout -zz -r layout_picture.py -rd def_file=FILE -rd png=FILE -rd lefs="A B C"
import collections
import os
import re
import sys

import pya


# Exit with a number, because klayout -r returns 0 for sys.exit with a message.
def fail(message):
    print("layout_picture: " + message, file=sys.stderr)
    sys.exit(1)


# Give each known unit a colour of its own
UNIT_COLOURS = [
    ("u_link_rx", 0x1F77B4),
    ("u_link_tx", 0x17BECF),
    ("u_tag_match", 0xBCBD22),
    ("u_accum", 0x9467BD),
    ("u_psum_buffer", 0xE377C2),
    ("u_rtr_rx", 0xD62728),
    ("u_replicate", 0xFF7F0E),
    ("u_rtr_completion", 0x8C564B),
    ("u_rtr_tx", 0xF2C14E),
    ("u_node_rx", 0x2CA02C),
    ("u_node_completion", 0x98DF8A),
    ("u_node_tx", 0x0B6E4F),
    ("u_reg_port", 0x393B79),
    ("u_regs", 0x7B4173),
    ("u_rst_sync", 0x000000),
    ("u_reg_rst_sync", 0x8C6D31),
]
SPARE_COLOURS = [0x637939, 0xAD494A, 0x3182BD, 0xE6550D, 0x31A354, 0x756BB1]
BUFFER_COLOUR = 0xC4C4C4
MACRO_COLOUR = 0x3C4650

# Read cell sizes and classes from the LEF files
sizes = {}
classes = {}
for lef in lefs.split():
    if not os.path.isfile(lef):
        fail(f"no LEF file {lef}")
    master = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif master and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[0] == "CLASS":
            classes[master] = " ".join(words[1:]).rstrip(" ;")

# Read the die, the components and the net connections from the DEF
if not os.path.isfile(def_file):
    fail(f"no routed DEF {def_file}")
micron = 1000
die = None
components = {}
nets = []
section = None
pending = []
connections = None
with open(def_file) as stream:
    for line in stream:
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                micron = int(words[3])
            elif words[0] == "DIEAREA":
                die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if line.startswith("END "):
            section = None
            continue

        if section == "COMPONENTS":
            pending += line.split()
            if not pending or pending[-1] != ";":
                continue
            words = pending
            pending = []
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    components[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            continue

        # Keep each net's ( instance pin ) pairs and skip its wiring
        text = line.lstrip()
        if text.startswith("- "):
            words = text.split()
            connections = []
            nets.append(connections)
            words = words[2:]
        elif connections is not None and text.startswith("("):
            words = text.split()
        else:
            connections = None
            continue
        index = 0
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        if index < len(words):
            connections = None

if die is None or not components:
    fail(f"no die area or components in {def_file}")
print(f"layout_picture: read {len(components)} components and {len(nets)} nets from {def_file}")

# Sort the cells into units by the top-level instance name
unit_pattern = re.compile(r"(u_[a-z0-9_]+)\.")
unit_of = {}
unnamed_logic = set()
buffers = set()
macros = []
for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    kind = classes.get(master, "")
    if "SPACER" in kind or "WELLTAP" in kind:
        continue
    if kind.startswith("BLOCK"):
        macros.append(name)
        continue
    match = unit_pattern.match(name)
    if match:
        unit_of[name] = match.group(1)
    elif re.fullmatch(r"_\d+_", name):
        unnamed_logic.add(name)
    else:
        buffers.add(name)

known_units = [unit for unit, colour in UNIT_COLOURS]
if not any(unit in known_units for unit in unit_of.values()):
    fail(f"no instance of a known unit ({', '.join(known_units)}) in {def_file}")
named_count = len(unit_of)

# Synthesis flattened the logic and numbered its cells, so each takes the
# unit that most of its neighbours on small nets carry. Clock and scan pins
# are left out because they join cells of different units.
neighbours = collections.defaultdict(list)
for connections in nets:
    cells = [cell for cell, pin in connections
             if pin not in ("CLK", "SE", "SI") and (cell in unit_of or cell in unnamed_logic)]
    if len(cells) < 2 or len(cells) > 40:
        continue
    for cell in cells:
        if cell in unnamed_logic:
            neighbours[cell] += [other for other in cells if other != cell]

for sweep in range(30):
    found = {}
    for cell in unnamed_logic:
        if cell in unit_of:
            continue
        votes = collections.Counter(unit_of[other] for other in neighbours[cell] if other in unit_of)
        if votes:
            found[cell] = votes.most_common(1)[0][0]
    if not found:
        break
    unit_of.update(found)

unassigned = [cell for cell in unnamed_logic if cell not in unit_of]
buffers.update(unassigned)
print(f"layout_picture: {named_count} cells named by unit, {len(unnamed_logic) - len(unassigned)} "
      f"given a unit by their nets, {len(unassigned)} left without one")

# List the units in the database, known ones first
counts = collections.Counter(unit_of.values())
colours = dict(UNIT_COLOURS)
units = [unit for unit in known_units if unit in counts]
for extra, unit in enumerate(sorted(set(counts) - set(known_units))):
    colours[unit] = SPARE_COLOURS[extra % len(SPARE_COLOURS)]
    units.append(unit)
    print(f"layout_picture: unit {unit} has no colour of its own")
for unit in units:
    print(f"layout_picture: {unit:18s} {counts[unit]:7d} cells")
print(f"layout_picture: {'buffers':18s} {len(buffers):7d} cells (clock tree, repair, ports, scan, unassigned)")

# Draw each class of cell on a layer of its own
layout = pya.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("hcu_picture")
layers = {}
for number, unit in enumerate(["buffers"] + units + ["macros", "outline", "label", "text"], 1):
    layers[unit] = layout.layer(number, 0)


def cell_box(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + round(width * micron), y + round(height * micron))


for name in buffers:
    top.shapes(layers["buffers"]).insert(cell_box(name))
for name, unit in unit_of.items():
    top.shapes(layers[unit]).insert(cell_box(name))
top.shapes(layers["outline"]).insert(die)

# Write a label centred on its line
def write(layer, text, x, y, size, align=pya.HAlign.HAlignLeft):
    label = pya.DText(text, x, y)
    label.size = size
    label.halign = align
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layer).insert(label)


# Draw the macros with their index
macro_boxes = []
for name in macros:
    box = cell_box(name)
    macro_boxes.append(box)
    top.shapes(layers["macros"]).insert(box)
    match = re.search(r"\[(\d+)\\?\]", name)
    if match:
        centre = box.center()
        write(layers["label"], match.group(1), centre.x / micron, centre.y / micron, 5, pya.HAlign.HAlignCenter)

# Mark the lane channel above the die
columns = sorted({box.left for box in macro_boxes})
if len(columns) == 2:
    west = max(box.right for box in macro_boxes if box.left == columns[0]) / micron
    east = columns[1] / micron
    base = die.top / micron + 1.5
    top.shapes(layers["text"]).insert(pya.DBox(west, base, east, base + 0.6).to_itype(layout.dbu))
    for tick in (west, east - 0.6):
        top.shapes(layers["text"]).insert(pya.DBox(tick, base - 1.5, tick + 0.6, base + 0.6).to_itype(layout.dbu))
    write(layers["text"], "lane channel", (west + east) / 2, base + 4.5, 4.5, pya.HAlign.HAlignCenter)

# Place the legend and a 50 um scale bar beside the die
left = die.right / micron + 10
row = die.top / micron - 5
entries = [(unit, unit) for unit in units] + [("buffers", "clock tree and buffers")]
if macros:
    entries.append(("macros", "register-file macro"))
for unit, text in entries:
    top.shapes(layers[unit]).insert(pya.DBox(left, row, left + 5, row + 5).to_itype(layout.dbu))
    write(layers["text"], text, left + 7.5, row + 2.5, 4.5)
    row -= 8.5

row -= 8
top.shapes(layers["text"]).insert(pya.DBox(left, row, left + 50, row + 1.2).to_itype(layout.dbu))
for tick in (left, left + 50):
    top.shapes(layers["text"]).insert(pya.DBox(tick, row - 1.5, tick + 0.6, row + 2.7).to_itype(layout.dbu))
write(layers["text"], "50 um", left + 25, row - 5, 4.5, pya.HAlign.HAlignCenter)

# Render the layers with solid fill
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
styles = {"buffers": BUFFER_COLOUR, "macros": MACRO_COLOUR, "outline": 0x000000, "label": 0xFFFFFF, "text": 0x000000}
styles.update(colours)
for unit, layer in layers.items():
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = styles[unit]
    properties.frame_color = styles[unit]
    properties.dither_pattern = 1 if unit == "outline" else 0
    properties.width = 2 if unit == "outline" else 0
    view.insert_layer(view.end_layers(), properties)

# Frame the die, the channel mark and the legend, whose text the bounding box leaves out
longest = max(len(text) for unit, text in entries)
bottom = min(die.bottom / micron, row - 8) - 4
extent = pya.DBox(die.left / micron - 4, bottom, left + 9 + 0.85 * 4.5 * longest, die.top / micron + 11)
width = 800
height = round(width * extent.height() / extent.width())
view.save_image_with_options(png, width, height, 0, 3, 0, extent, False)
print(f"layout_picture: wrote {png}, {width} x {height} pixels, {extent.width():.0f} x {extent.height():.0f} um")
