#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py    placed design against the floorplan targets
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from decimal import Decimal

from bump_sources import read_pads
from check_targets import judge, read_pending

# ==================================================================
# Targets
# ==================================================================

ASPECT           = 1.2
ASPECT_TOLERANCE = 0.02
UTILIZATION_MAX  = 63.0
ROUTED_UTIL      = (61.0, 63.0)
HALO_UM          = 2.0
CHANNEL_UM       = 10.0
PIN_TOLERANCE_UM = 1.5
EAST_STRIP_UM    = 20.0
CSR_SPAN_UM      = 60.0
CLOCK_SPAN_UM    = 40.0
SCAN_SPAN_UM     = 90.0
TOP_SIGNAL_LAYER = 7
MACRO_COUNT      = 47
ORIENTATIONS     = {"N", "FN", "S", "FS"}

# Edge, layers and span of each interface; span is a fraction of the
# edge from its southern or western end
PIN_RULES = [
    ("rx_",   "west",  {"M4", "M6"}, None),
    ("csr_",  "west",  {"M4", "M6"}, "csr"),
    ("wr0_",  "east",  {"M4", "M6"}, (1 / 3, 2 / 3)),
    ("wr1_",  "east",  {"M4", "M6"}, (0.0, 1 / 3)),
    ("rfl_",  "north", {"M5"},       None),
    ("cpl_",  "north", {"M5"},       None),
    ("scan_", "south", {"M5"},       "scan"),
]
CLOCK_PINS = {"clk", "ctl_clk", "rst_n", "ctl_rst_n"}
RAILS      = ("VDD", "VSS")

# Macro groups by instance name
CACHE_PATTERN   = re.compile(r"u_(data|header|state)_ram_")
STAGING_PATTERN = re.compile(r"u_stage_ram")
WEST_PATTERN    = re.compile(r"u_(key|table)_ram_")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        status = "PASS" if ok else "FAIL"
        print(f"{status}  {name:<22} {detail}")
        if not ok:
            self.failures += 1


# ==================================================================
# LEF sizes
# ==================================================================

def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def lef_classes(paths):
    classes = {}
    macro = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return classes


# ==================================================================
# DEF reader
# ==================================================================

def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "routed_layers": set()}
    section = None
    pin = None
    component = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                component += " " + line.strip()
                if component.rstrip().endswith(";"):
                    design["components"].append(parse_component(component))
                    component = ""
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "special": "SPECIAL" in words, "layers": set(), "at": None}
                    design["pins"].append(pin)
                if pin is not None:
                    if "LAYER" in words:
                        pin["layers"].add(words[words.index("LAYER") + 1])
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in words:
                            index = words.index(keyword)
                            pin["at"] = (float(words[index + 2]), float(words[index + 3]))
            elif section == "NETS":
                for keyword in ("ROUTED", "NEW"):
                    if keyword in words:
                        design["routed_layers"].add(words[words.index(keyword) + 1])
    return design


def parse_component(text):
    words = text.replace(";", " ").split()
    item = {"name": words[1], "master": words[2], "status": None, "at": None, "orient": None, "halo": None}
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            item["status"] = keyword
            item["at"] = (float(words[index + 2]), float(words[index + 3]))
            item["orient"] = words[index + 5]
    if "HALO" in words:
        index = words.index("HALO")
        item["halo"] = [float(w) for w in words[index + 1:index + 5]]
    return item


# ==================================================================
# Reference floorplan
# ==================================================================

def macro_places(design, blocks):
    places = {}
    for component in design["components"]:
        if component["master"] not in blocks:
            continue
        at = None
        if component["at"] is not None:
            at = (round(component["at"][0] / design["dbu"], 4), round(component["at"][1] / design["dbu"], 4))
        places[component["name"]] = (component["master"], at, component["orient"])
    return places


def describe_place(place, other):
    if place is None:
        return "absent"
    master, at, orient = place
    text = "unplaced" if at is None else f"({at[0]:.3f}, {at[1]:.3f}) {orient}"
    if other is not None and other[0] != master:
        text += f" as {master}"
    return text


def pad_text(net, shape):
    centre, width, height, layer = shape
    return f"{net} ({centre[0]:.3f}, {centre[1]:.3f}) {width:.3f} x {height:.3f} um on {layer}"


def pad_shapes(path):
    pads, units = read_pads(path)
    shapes = {}
    for net, ports in pads.items():
        for layer, x, y, box in ports:
            x0, y0, x1, y1 = (value / units for value in box)
            centre = (round(x / units + (x0 + x1) / 2, 4), round(y / units + (y0 + y1) / 2, 4))
            shapes.setdefault(net, set()).add((centre, round(x1 - x0, 4), round(y1 - y0, 4), layer))
    return shapes


def compare_reference(report, design, checked_path, reference_path, classes):
    try:
        reference = read_def(reference_path)
    except (OSError, ValueError, IndexError) as error:
        report.check("reference_input", False, f"{reference_path} unreadable: {error}")
        return
    if reference.get("dbu") is None:
        report.check("reference_input", False, f"no UNITS in the reference {reference_path}")
        return

    # Macros by instance name
    blocks = {macro for macro, kind in classes.items() if kind == "BLOCK"}
    wanted = macro_places(reference, blocks)
    found = macro_places(design, blocks)
    if not wanted:
        report.check("reference_macros", False, f"no instance of a LEF class BLOCK macro in {reference_path}")
    else:
        differ = 0
        for name in sorted(set(wanted) | set(found)):
            if wanted.get(name) == found.get(name):
                continue
            differ += 1
            report.check("reference_macro", False,
                         f"{name} reference {describe_place(wanted.get(name), found.get(name))}, "
                         f"checked {describe_place(found.get(name), wanted.get(name))}")
        report.check("reference_macros", differ == 0,
                     f"{len(wanted)} reference macros, {len(found)} checked, {differ} differ in name, place or orientation")

    # Bump pads of every rail
    try:
        pads_wanted = pad_shapes(reference_path)
        pads_found = pad_shapes(checked_path)
    except (OSError, ValueError) as error:
        report.check("reference_pads", False, f"bump pads unreadable: {error}")
        return
    empty = [net for net in RAILS if not pads_wanted.get(net)]
    if empty:
        report.check("reference_pads", False, f"no {' or '.join(empty)} bump pads in {reference_path}")
        return
    differ = 0
    counts = []
    for net in sorted(set(pads_wanted) | set(pads_found)):
        reference_set = pads_wanted.get(net, set())
        checked_set = pads_found.get(net, set())
        for side, missing in (("reference", reference_set - checked_set), ("checked DEF", checked_set - reference_set)):
            for shape in sorted(missing):
                differ += 1
                report.check("reference_pad", False, f"{pad_text(net, shape)}, in the {side} only")
        counts.append(f"{net} {len(reference_set)}/{len(checked_set)}")
    report.check("reference_pads", differ == 0,
                 f"pads in reference/checked {', '.join(counts)}, {differ} differ in shape or position")


# ==================================================================
# Checks
# ==================================================================

def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--pending", help="open-items list, whose routed_utilization row holds a routed miss to its figure")
    parser.add_argument("--reference", help="DEF whose macros and bump pads must be matched exactly")
    parser.add_argument("--key-prefix", default="",
                        help="prefix of the open-item key of a stepping other than the flow's own, such as c0_")
    args = parser.parse_args()

    report = Report()
    rows = {}
    if args.pending is not None:
        try:
            rows = read_pending(args.pending)
        except OSError as error:
            report.check("pending", False, f"{args.pending} cannot be read ({error.strerror})")
            return 1
    if not os.path.exists(args.def_file):
        report.check("input", False, f"{args.def_file} does not exist")
        return 1
    design = read_def(args.def_file)
    dbu = design.get("dbu")
    if dbu is None or "die" not in design or not design["rows"]:
        report.check("input", False, "no UNITS, DIEAREA or ROW in the DEF")
        return 1
    sizes = lef_sizes(args.lef)

    # Outline
    die_x0, die_y0, die_x1, die_y1 = [v / dbu for v in design["die"]]
    core_x0 = min(r[0] for r in design["rows"]) / dbu
    core_y0 = min(r[1] for r in design["rows"]) / dbu
    site = design["rows"][0][3] / dbu
    core_x1 = max(r[0] / dbu + r[2] * site for r in design["rows"])
    row_height = min(abs(a[1] - b[1]) for a, b in zip(design["rows"], design["rows"][1:]) if a[1] != b[1]) / dbu
    core_y1 = max(r[1] for r in design["rows"]) / dbu + row_height
    core_w = core_x1 - core_x0
    core_h = core_y1 - core_y0
    aspect = core_h / core_w
    report.check("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"core {core_w:.1f} x {core_h:.1f} um, height/width {aspect:.3f}, target {ASPECT}")

    # Macros
    macros = [c for c in design["components"] if c["master"] in sizes and c["master"].startswith(("rxe_", "fakeram"))]
    if not sizes:
        macros = [c for c in design["components"] if c["master"].startswith(("rxe_", "fakeram"))]
    report.check("macro_count", len(macros) == MACRO_COUNT, f"{len(macros)} macros, {MACRO_COUNT} planned")

    boxes = []
    for macro in macros:
        name = macro["name"]
        x, y = macro["at"][0] / dbu, macro["at"][1] / dbu
        width, height = sizes.get(macro["master"], (0.0, 0.0))
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
        report.check("macro_fixed", macro["status"] == "FIXED", f"{name} is {macro['status']}")
        report.check("macro_orient", macro["orient"] in ORIENTATIONS, f"{name} {macro['orient']}")
        inside = core_x0 - 1e-6 <= x and x + width <= core_x1 + 1e-6 and core_y0 - 1e-6 <= y and y + height <= core_y1 + 1e-6
        report.check("macro_inside", inside, f"{name} at ({x:.3f}, {y:.3f})")
        halo = macro["halo"] and min(macro["halo"]) / dbu >= HALO_UM - 1e-6
        report.check("macro_halo", bool(halo), f"{name} halo {macro['halo']}")
        report.check("macro_east_strip", x + width <= core_x1 - EAST_STRIP_UM + 1e-6,
                     f"{name} east edge {x + width:.1f} um, strip from {core_x1 - EAST_STRIP_UM:.1f}")
        centre_x = (core_x0 + core_x1) / 2
        centre_y = (core_y0 + core_y1) / 2
        if CACHE_PATTERN.search(name):
            report.check("macro_region", y >= centre_y, f"{name} cache row in the northern half (y {y:.1f})")
        elif STAGING_PATTERN.search(name):
            report.check("macro_region", y <= core_y0 + 0.1 * core_h, f"{name} staging row along the south edge (y {y:.1f})")
        elif WEST_PATTERN.search(name):
            report.check("macro_region", x + width / 2 <= centre_x, f"{name} west of the centre (x {x:.1f})")

    # Macros abut or leave a channel
    grid = 1e-3
    overlaps = 0
    narrow = 0
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[1] < second[3] - grid and second[1] < first[3] - grid and first[2] < second[4] - grid and second[2] < first[4] - grid:
                report.check("macro_overlap", False, f"{first[0]} overlaps {second[0]}")
                overlaps += 1
                continue
            same_row = first[2] < second[4] - grid and second[2] < first[4] - grid
            same_column = first[1] < second[3] - grid and second[1] < first[3] - grid
            if same_row:
                gap = max(second[1] - first[3], first[1] - second[3])
            elif same_column:
                gap = max(second[2] - first[4], first[2] - second[4])
            else:
                continue
            if grid < gap < CHANNEL_UM - grid:
                report.check("macro_channel", False, f"{first[0]} and {second[0]} {gap:.2f} um apart")
                narrow += 1
    report.check("macro_overlap", overlaps == 0, f"{overlaps} overlapping pairs")
    report.check("macro_channel", narrow == 0, f"{narrow} pairs closer than {CHANNEL_UM} um without abutting")

    # Keep-outs: no standard cell starts inside a macro's halo
    intruders = 0
    for component in design["components"]:
        if component["at"] is None or component in macros or component["status"] != "PLACED":
            continue
        x, y = component["at"][0] / dbu, component["at"][1] / dbu
        for _, x0, y0, x1, y1 in boxes:
            if x0 - HALO_UM + 1e-6 < x < x1 + HALO_UM - 1e-6 and y0 - HALO_UM + 1e-6 < y < y1 + HALO_UM - 1e-6:
                intruders += 1
                break
    report.check("keep_out", intruders == 0, f"{intruders} standard cells inside a macro halo")

    # Utilization
    if sizes:
        cell_area = 0.0
        unknown = 0
        for component in design["components"]:
            if component in macros:
                continue
            master = component["master"]
            if master.startswith(("FILLER", "DECAP")):
                continue
            if master not in sizes:
                unknown += 1
                continue
            width, height = sizes[master]
            cell_area += width * height
        macro_area = sum((b[3] - b[1]) * (b[4] - b[2]) for b in boxes)
        utilization = 100.0 * (cell_area + macro_area) / (core_w * core_h)
        report.check("cell_views", unknown == 0, f"{unknown} cells without a LEF size")
        if args.routed:
            # Open rows give the routed figure to two decimals
            printed = f"{utilization:.2f}"
            ok = ROUTED_UTIL[0] <= utilization <= ROUTED_UTIL[1]
            target = f"{ROUTED_UTIL[0]} to {ROUTED_UTIL[1]}%"
            row = rows.get(args.key_prefix + "routed_utilization")
            if row is not None:
                status, note = judge(utilization, Decimal(printed), *ROUTED_UTIL, row, "%")
                ok = status == "PASS"
                target += f", {note}"
        else:
            printed = f"{utilization:.1f}"
            ok = utilization <= UTILIZATION_MAX
            target = f"at most {UTILIZATION_MAX}% before routing"
        report.check("utilization", ok,
                     f"{printed}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), {target}")
    else:
        report.check("utilization", False, "no LEF given, so cell areas are unknown")

    # Pins
    tolerance = 1.0
    counts = {}
    for pin in design["pins"]:
        if pin["special"]:
            continue
        name = pin["name"]
        if pin["at"] is None:
            report.check("pin_placed", False, f"{name} is not placed")
            continue
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        edge = ("west" if abs(x - die_x0) <= tolerance else
                "east" if abs(x - die_x1) <= tolerance else
                "south" if abs(y - die_y0) <= tolerance else
                "north" if abs(y - die_y1) <= tolerance else "inside")
        if name in CLOCK_PINS:
            ok = edge == "south" and x - die_x0 <= CLOCK_SPAN_UM and pin["layers"] <= {"M5"}
            report.check("pin_clock", ok, f"{name} {edge} at x {x:.1f} on {sorted(pin['layers'])}")
            continue
        rule = next((r for r in PIN_RULES if name.startswith(r[0])), None)
        if rule is None:
            report.check("pin_interface", False, f"{name} belongs to no interface")
            continue
        prefix, want_edge, layers, span = rule
        ok = edge == want_edge and pin["layers"] and pin["layers"] <= layers
        if span == "csr":
            ok = ok and y - die_y0 <= CSR_SPAN_UM + PIN_TOLERANCE_UM
        elif span == "scan":
            ok = ok and x - die_x0 <= SCAN_SPAN_UM
        elif span is not None:
            low = die_y0 + span[0] * (die_y1 - die_y0) - PIN_TOLERANCE_UM
            high = die_y0 + span[1] * (die_y1 - die_y0) + PIN_TOLERANCE_UM
            ok = ok and low <= y <= high
        counts.setdefault(prefix, [0, 0])
        counts[prefix][0 if ok else 1] += 1
        if not ok:
            report.check("pin_side", False, f"{name} {edge} at ({x:.1f}, {y:.1f}) on {sorted(pin['layers'])}")
    for prefix, (good, bad) in sorted(counts.items()):
        report.check("pin_side", bad == 0, f"{prefix}* {good} pins on their edge, layer and span")

    # Routing layers
    top = TOP_SIGNAL_LAYER
    setting = None
    if os.path.exists(args.config):
        with open(args.config) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+SIGNAL_LAYERS\s*=\s*M(\d+)-M(\d+)", line)
                if match:
                    setting = int(match.group(2))
    report.check("layer_setting", setting is not None and setting <= top,
                 f"flow signal layers up to M{setting}, limit M{top}")
    used = sorted(layer_number(layer) for layer in design["routed_layers"] if layer_number(layer))
    report.check("layer_routed", not used or used[-1] <= top,
                 f"routed signal layers {['M%d' % u for u in used] or 'none yet'}")

    # Scan flops
    flops = sum(1 for c in design["components"] if c["master"].startswith(("DFFHQN", "DFFHQx")))
    scan = sum(1 for c in design["components"] if c["master"].startswith("SDF"))
    report.check("scan_swap", flops == 0 and scan > 0, f"{scan} scan flops, {flops} plain flops left")

    if args.reference:
        compare_reference(report, design, args.def_file, args.reference, lef_classes(args.lef))

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
