#!/usr/bin/env python3
# ------------------------------------------------------------------
# area_kinds.py    standard-cell area of a layout by kind
# ------------------------------------------------------------------
"""area_kinds.py DEF [DEF ...] --lef LEF [--lef LEF ...] [--core-area UM2]

Sorts the standard cells of each DEF by kind, from the instance names
that the flow's stages give and the cell masters, and prints count and
area of each kind side by side. Fill and decap cells are left out, as
in the utilization figure."""

import argparse
import re
import sys

KINDS = ["flops", "logic", "clock tree", "hold buffers", "repair buffers", "scan enable", "taps"]

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_MASTER = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clk_|memory_clock|ctl_clk_pad|cts)")
HOLD_NAME = re.compile(r"^hold")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|split|wire|input|output|max_length|max_cap|fanout|buffer)\d*")
SCAN_NAME = re.compile(r"^(scan_enable|scan_out_gate)")


def read_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(match.group(1))
    return sizes, blocks


def kind_of(name, master):
    if TAP.match(master):
        return "taps"
    if HOLD_NAME.match(name):
        return "hold buffers"
    if CLOCK_NAME.match(name) or CLOCK_MASTER.match(master):
        return "clock tree"
    if SCAN_NAME.match(name):
        return "scan enable"
    if FLOP.match(master):
        return "flops"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    return "logic"


def tally(path, sizes, blocks):
    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    unknown = set()
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"area_kinds: no COMPONENTS in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master in blocks or FILL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        kind = kind_of(name, master)
        counts[kind] += 1
        areas[kind] += sizes[master]
    if unknown:
        sys.exit(f"area_kinds: no LEF size for {', '.join(sorted(unknown))} in {path}")
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core-area", type=float, help="core area in um2, for the share of utilization")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    results = [tally(path, sizes, blocks) for path in args.defs]
    header = f"{'kind':<16}" + "".join(f"{'cells':>9} {'um2':>9}" for _ in args.defs)
    print("# " + "  |  ".join(args.defs))
    print(header)
    for kind in KINDS + ["total"]:
        row = f"{kind:<16}"
        for counts, areas in results:
            count = sum(counts.values()) if kind == "total" else counts[kind]
            area = sum(areas.values()) if kind == "total" else areas[kind]
            row += f"{count:>9} {area:>9.1f}"
        print(row)
    if args.core_area:
        row = f"{'percent of core':<16}"
        for counts, areas in results:
            row += f"{'':>9} {100.0 * sum(areas.values()) / args.core_area:>9.2f}"
        print(row)


if __name__ == "__main__":
    main()
