# ------------------------------------------------------------------
# gds.py    GDS of the routed DEF with cell and memory layouts
# ------------------------------------------------------------------
# klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd tech=LYT
#   -rd lefs="LEF ..." -rd layouts="GDS ..." -rd empty=REGEX

import re
import sys

import pya

# ==================================================================
# Settings
# ==================================================================

def setting(name):
    value = globals().get(name)
    if value is None:
        print(f"gds.py: -rd {name}=... is missing")
        sys.exit(1)
    return value


def_path = setting("def")
out_path = setting("out")
tech_path = setting("tech")
lef_paths = setting("lefs").split()
layout_paths = setting("layouts").split()
empty_pattern = re.compile(globals().get("empty") or "^$")

# ==================================================================
# Routed design
# ==================================================================

# The technology's layer map and LEF/DEF options serve, but its LEF
# paths count from the DEF's folder, so the LEFs are named here in full.
# Cells come in as ghost cells, to be filled from their own layouts.
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.macro_resolution_mode = 2

# The technology's map leaves out the Pad layer of the bump pads, which
# would then fall on M3's number; it goes to the deck's 96
layer_map = lefdef.layer_map
layer_map.mmap("Pad : 96/0")
layer_map.mmap("Pad.PIN : 96/251")
layer_map.mmap("Pad.LABEL : 96/2")
lefdef.layer_map = layer_map

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds.py: {def_path}: top cell {top.name}, {top.child_instances()} instances")

# ==================================================================
# Cell and memory layouts
# ==================================================================

# Each library is read in; its cells replace the ghost cells of the same
# name, and cells that the design does not use are dropped afterwards
for path in layout_paths:
    layout.read(path)
    print(f"gds.py: read {path}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if empty_pattern.search(cell.name):
            cell.ghost_cell = False
            print(f"gds.py: {cell.name} has no layout, kept as an empty cell")
        else:
            missing.append(cell.name)

if missing:
    print(f"gds.py: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(out_path)
print(f"gds.py: wrote {out_path}")
