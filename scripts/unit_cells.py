#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_cells.py    cell count and area of each unit
# ------------------------------------------------------------------
"""unit_cells.py NETLIST_OR_DEF LIBERTY...

Counts the instances of a flat netlist (.v) or a placed DEF by the
unit that their name begins with, with standard-cell area, macros and
the share of each threshold flavour. In a DEF, a buffer that layout
added takes the unit of the cells it connects."""

import gzip
import re
import sys
from collections import defaultdict

UNITS = ["u_ingress", "g_lane", "u_qsel", "u_commit", "u_refill", "u_staging",
         "u_hdr_packer", "u_dat_packer", "u_wr_sched", "u_cpl", "u_csr"]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FIXED_TOP = set()
FLOP = re.compile(r"^(DFF|SDF)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_areas(paths):
    areas, macros = {}, set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        scale = 1.0
        for match in re.finditer(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{\s*(?:[^{}]*?)area\s*:\s*([\d.eE+-]+)", text):
            areas.setdefault(match.group(1), float(match.group(2)) * scale)
        if "memory" in text or "CLASS BLOCK" in text or re.search(r"is_macro_cell\s*:\s*true", text):
            macros.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)", text, re.M))
    return areas, macros


def instances(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
            yield match.group(2), match.group(1).replace("\\", "")
    else:
        for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
            if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                yield match.group(1), match.group(2).lstrip("\\")


def layout_units(path, units):
    """Units of added cells, from the cells that share their nets."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        return
    # The supply nets list every scan flop and most buffers of layout, so
    # a vote over them would hand those buffers to the unit with the most flops
    nets = [re.findall(r"\(\s*(\S+)\s+\S+\s*\)", body)
            for body in re.split(r"^\s*-\s", section.group(1), flags=re.M)
            if not re.search(r"\+\s*USE\s+(POWER|GROUND)\b", body)]
    for _ in range(8):
        changed = False
        for members in nets:
            names = [name.replace("\\", "") for name in members if name != "PIN"]
            known = [units[name] for name in names if units.get(name, "top") != "top"]
            if not known:
                continue
            unit = max(sorted(set(known)), key=known.count)
            for name in names:
                if units.get(name) == "top" and name not in FIXED_TOP:
                    units[name] = unit
                    changed = True
        if not changed:
            break


def unit_of(name):
    lane = re.match(r"g_lane\\?\[(\d+)\\?\]", name)
    if lane:
        return f"g_lane[{lane.group(1)}]"
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "[") or name.startswith(unit + "/"):
            return unit
    return "top"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    areas, macros = read_areas(sys.argv[2:])
    count = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    macro_count = defaultdict(int)
    macro_area = 0.0
    flavours = defaultdict(int)
    missing = set()
    lanes = defaultdict(int)
    cells = [(cell, name) for cell, name in instances(sys.argv[1]) if not PHYSICAL.match(cell)]
    units = {name: unit_of(name) for _, name in cells}
    FIXED_TOP.update(name for name in units if name.startswith(("u_core_reset", "u_ctl_reset")))
    if sys.argv[1].endswith(".def"):
        layout_units(sys.argv[1], units)
    for cell, name in cells:
        unit = units[name]
        if unit.startswith("g_lane["):
            lanes[unit] += 1
            unit = "g_lane"
        if cell not in areas:
            missing.add(cell)
        if cell in macros or cell.startswith(("rxe_sp_", "rxe_tp_", "fakeram")):
            macro_count[unit] += 1
            macro_area += areas.get(cell, 0.0)
            continue
        count[unit] += 1
        area[unit] += areas.get(cell, 0.0)
        if FLOP.match(cell):
            flops[unit] += 1
        flavour = FLAVOUR.search(cell)
        flavours[flavour.group(1) if flavour else "other"] += 1
    if missing:
        sys.exit("unit_cells.py: no area for " + " ".join(sorted(missing)))

    total = sum(count.values())
    print(f"{'unit':<14} {'cells':>8} {'flops':>7} {'area um2':>10} {'macros':>7}")
    for unit in UNITS + ["top"]:
        print(f"{unit:<14} {count[unit]:>8} {flops[unit]:>7} {area[unit]:>10.1f} {macro_count[unit]:>7}")
    for lane in sorted(lanes, key=lambda key: int(re.sub(r"\D", "", key))):
        print(f"  {lane:<12} {lanes[lane]:>8}")
    print(f"{'total':<14} {total:>8} {sum(flops.values()):>7} {sum(area.values()):>10.1f} "
          f"{sum(macro_count.values()):>7}")
    print(f"macro area um2 {macro_area:.1f}")
    shares = ", ".join(f"{key} {100.0 * value / max(total, 1):.1f}%"
                       for key, value in sorted(flavours.items()))
    print(f"flavours       {shares}")


main()
