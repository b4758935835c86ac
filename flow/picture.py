# ------------------------------------------------------------------
# picture.py    layout picture with cells coloured by unit
# ------------------------------------------------------------------
# klayout -zz -r flow/picture.py -rd def=DEF -rd lefs="LEF ..." -rd out=PNG
#   [-rd scale=UM_PER_PIXEL]

import re
import sys

import pya

# ==================================================================
# Settings
# ==================================================================

def setting(name):
    value = globals().get(name)
    if value is None:
        print(f"picture.py: -rd {name}=... is missing")
        sys.exit(1)
    return value


def_path = setting("def")
out_path = setting("out")
lef_paths = setting("lefs").split()
scale = float(globals().get("scale") or 0.45)

# Units by instance name prefix, with their colours
UNITS = [
    ("u_ingress",    "#e6194b"),
    ("g_lane[0]",    "#3cb44b"),
    ("g_lane[1]",    "#bfef45"),
    ("u_qsel",       "#ffe119"),
    ("u_commit",     "#4f7cff"),
    ("u_refill",     "#f58231"),
    ("u_staging",    "#b36ae2"),
    ("u_hdr_packer", "#42d4f4"),
    ("u_dat_packer", "#f032e6"),
    ("u_wr_sched",   "#2bb3a0"),
    ("u_cpl",        "#dcbeff"),
    ("u_csr",        "#fabed4"),
]
OTHER_COLOUR  = "#a0a0a0"
ADDED_COLOUR  = "#5c6670"
MACRO_FILL    = "#262b33"
PIN_COLOUR    = "#ffffff"
VDD_COLOUR    = "#ff4040"
VSS_COLOUR    = "#40a0ff"
BACKGROUND    = "#101418"

# Fill, tap and decap cells carry no logic and are left out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Signal pins are far below a pixel, so each is drawn as a square of this side in um
PIN_MARK = 2.4

# ==================================================================
# LEF sizes
# ==================================================================

sizes = {}
blocks = set()
for path in lef_paths:
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None

# ==================================================================
# DEF
# ==================================================================

with open(def_path) as handle:
    text = handle.read()

dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / dbu for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        print(f"picture.py: {def_path} has no {name} section")
        sys.exit(1)
    return found.group(1)


components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        section("COMPONENTS"), re.M)
listed = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
if len(components) != listed:
    print(f"picture.py: {listed - len(components)} of {listed} components are unplaced or unread")
    sys.exit(1)

# Each pin port is one shape on one layer at one location
ports = []
for body in re.split(r"^\s*-\s", section("PINS"), flags=re.M)[1:]:
    name = body.split()[0].replace("\\", "")
    use = re.search(r"\+\s*USE\s+(\w+)", body)
    for layer, x1, y1, x2, y2, x, y in re.findall(
            r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
            r"\s+\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        ports.append((name, use.group(1) if use else "SIGNAL", layer,
                      [int(value) / dbu for value in (x1, y1, x2, y2, x, y)]))

# ==================================================================
# Shapes
# ==================================================================

view = pya.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-color", "#e8e8e8")
view.set_config("text-font", "0")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

# One layer for each unit and kind of shape
macro_fill = layout.layer(100, 0)
groups = {}


def group(key, colour, fill=True, width=1):
    if key not in groups:
        groups[key] = (layout.layer(len(groups) + 1, 0), colour, fill, width)
    return top.shapes(groups[key][0])


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


def unit_of(name):
    for unit, _ in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "other"


colours = dict(UNITS, other=OTHER_COLOUR, added=ADDED_COLOUR)
for unit in colours:
    group(("macro", unit), colours[unit], fill=False, width=2)
for unit in colours:
    group(("cell", unit), colours[unit])

for name, master, x, y, orient in components:
    name = name.replace("\\", "")
    if PHYSICAL.match(master):
        continue
    if master not in sizes:
        print(f"picture.py: no LEF size for {master}")
        sys.exit(1)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / dbu, int(y) / dbu
    shape = box(x, y, x + width, y + height)
    unit = unit_of(name)

    # Cells that layout added sit at the top level under names of their own
    if unit == "other" and "." not in name and not name.startswith("_"):
        unit = "added"
    if master in blocks:
        top.shapes(macro_fill).insert(shape)
        group(("macro", unit), None).insert(shape)
    else:
        group(("cell", unit), None).insert(shape)

pins = group(("pin",), PIN_COLOUR)
vdd = group(("bump", "VDD"), VDD_COLOUR, fill=False, width=2)
vss = group(("bump", "VSS"), VSS_COLOUR, fill=False, width=2)
counts = {"pins": 0, "VDD": 0, "VSS": 0}
for name, use, layer, (x1, y1, x2, y2, x, y) in ports:
    if use in ("POWER", "GROUND"):
        target = vdd if use == "POWER" else vss
        target.insert(box(x + x1, y + y1, x + x2, y + y2))
        counts["VDD" if use == "POWER" else "VSS"] += 1
    else:
        # Pin squares stay inside the die edge that the pin sits on
        half = PIN_MARK / 2
        cx = min(max(x, die[0] + half), die[2] - half)
        cy = min(max(y, die[1] + half), die[3] - half)
        pins.insert(box(cx - half, cy - half, cx + half, cy + half))
        counts["pins"] += 1

outline = group(("die",), "#808890", fill=False, width=1)
outline.insert(box(*die))

# ==================================================================
# Legend
# ==================================================================

# One swatch and label a line, in a column east of the die
legend_x = die[2] + 8.0
line = 20 * scale
entries = [(("cell", unit), unit) for unit, _ in UNITS]
entries += [
    (("cell", "other"), "other synthesized cells"),
    (("cell", "added"), "buffers added by layout"),
    (("macro", "other"), "memory macros (unit outline)"),
    (("pin",), f"signal pins ({counts['pins']})"),
    (("bump", "VDD"), f"VDD bump pads ({counts['VDD']})"),
    (("bump", "VSS"), f"VSS bump pads ({counts['VSS']})"),
]
labels = layout.layer(101, 0)
y = die[3] - line
for key, label in entries:
    swatch = box(legend_x, y, legend_x + 1.6 * line, y + 0.7 * line)
    if key[0] == "macro":
        top.shapes(macro_fill).insert(swatch)
    top.shapes(groups[key][0]).insert(swatch)
    top.shapes(labels).insert(pya.DText(label, legend_x + 2.2 * line, y + 0.35 * line))
    y -= line

# ==================================================================
# Layer colours and image
# ==================================================================

def show(layer, colour, fill, width):
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(macro_fill, MACRO_FILL, True, 1)
for layer, colour, fill, width in groups.values():
    show(layer, colour, fill, width)
show(labels, "#e8e8e8", False, 0)

view.select_cell(top.cell_index(), index)
view.max_hier()
view.set_config("cell-box-visible", "false")
extent = box(die[0] - 6.0, die[1] - 6.0, legend_x + 125.0, die[3] + 6.0)
width = int(round(extent.width() / scale))
height = int(round(extent.height() / scale))
view.save_image_with_options(out_path, width, height, 0, 2, 0, extent, False)
print(f"picture.py: {out_path} {width} x {height}, {len(components)} components, {counts['pins']} pins, "
      f"{counts['VDD']} VDD and {counts['VSS']} VSS pads")
