#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_eco.py    B0 ECO bounds and B1 frozen layout
# ------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import re
import sys

# Key, limit, unit; every share is of A0's instances, taps and fill
# left out, and the hold-buffer share is of B0's standard-cell area
BOUNDS = [
    ("added_cells",      4.0,  "% of A0's instances"),
    ("changed_cells",    3.0,  "% of A0's instances"),
    ("added_flops",      0,    "flops"),
    ("moved_memories",   0,    "memories"),
    ("hold_buffer_area", 7.0,  "% of standard-cell area"),
    ("slvt_share",       28.0, "% of cells"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class Unreadable(Exception):
    pass


# ==================================================================
# Inputs
# ==================================================================

def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = float(words[1]) * float(words[3].rstrip(";"))
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def read_components(path):
    """Instance name -> (master, x, y, orientation) from a DEF."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no COMPONENTS section")
    cells = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component '{statement.strip()[:60]}'")
        name = words[1].replace("\\", "")
        master = words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place:
            raise Unreadable(f"{path}: component {name} is not placed")
        cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if len(cells) != int(match.group(1)):
        raise Unreadable(f"{path}: {len(cells)} components read, the header says {match.group(1)}")
    return cells


# ==================================================================
# Figures
# ==================================================================

def is_fill(master, fill):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in fill)


def figures(start, final, sizes, fill, tap, macros, hold):
    def logic(cells):
        return {name: cell for name, cell in cells.items()
                if not is_fill(cell[0], fill) and not fnmatch.fnmatchcase(cell[0], tap)}

    start = logic(start)
    final = logic(final)
    for name, cell in final.items():
        if cell[0] not in sizes:
            raise Unreadable(f"no LEF size for {cell[0]} of {name}")

    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    changed = [name for name in start if name in final and start[name] != final[name]]
    memories = [name for name in changed if start[name][0] in macros or final[name][0] in macros]

    flops_before = sum(1 for cell in start.values() if SEQUENTIAL.match(cell[0]))
    flops_after = sum(1 for cell in final.values() if SEQUENTIAL.match(cell[0]))

    standard = {name: cell for name, cell in final.items() if cell[0] not in macros}
    cell_area = sum(sizes[cell[0]] for cell in standard.values())
    hold_area = sum(sizes[cell[0]] for name, cell in standard.items() if fnmatch.fnmatchcase(name, hold))
    slvt = sum(1 for cell in standard.values() if (FLAVOUR.search(cell[0]) or [None, None])[1] == "SL")

    base = len(start)
    return {
        "a0_instances": base,
        "b0_instances": len(final),
        "added_cells": 100.0 * len(added) / base,
        "added_count": len(added),
        "changed_cells": 100.0 * (len(changed) + len(removed)) / base,
        "changed_count": len(changed),
        "removed_count": len(removed),
        "changed_names": sorted(changed + removed),
        "added_flops": flops_after - flops_before,
        "flops": flops_after,
        "moved_memories": len(memories),
        "hold_buffer_area": 100.0 * hold_area / cell_area,
        "hold_buffers": sum(1 for name in standard if fnmatch.fnmatchcase(name, hold)),
        "slvt_share": 100.0 * slvt / len(standard),
    }


# ==================================================================
# Frozen layout of a functional ECO
# ==================================================================

def read_frozen(path):
    """Outline, pins in order, clock nets with their pins and wires."""
    outline = None
    pins = []
    clocks = {}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    outline = " ".join(words)
                elif words[0] in ("PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "PINS":
                statement.extend(words)
                if words[-1] == ";":
                    pins.append(" ".join(statement).replace("\\", ""))
                    statement = []
            else:
                if words[0] == "-" and net is None:
                    net = [words]
                elif net is not None:
                    net.append(words)
                if net is not None and words[-1] == ";":
                    text = [word for row in net for word in row]
                    if "USE" in text and text[text.index("USE") + 1] == "CLOCK":
                        head = text[:next((index for index, word in enumerate(text) if word == "+"), len(text))]
                        joined = " ".join(head[2:]).replace("\\", "")
                        connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined))
                        wires = hashlib.sha256(" ".join(text).encode()).hexdigest()
                        clocks[text[1].replace("\\", "")] = (connections, wires)
                    net = None
    if outline is None or not pins:
        raise Unreadable(f"{path}: no DIEAREA or PINS section")
    return outline, pins, clocks


def read_cones(path):
    cones = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["old"] and len(words) == 2:
                cones.add(words[1])
    return cones


def frozen(args, macros):
    """B1 against B0: only cone cells and the ECO's own may change."""
    start = read_components(args.start)
    final = read_components(args.final)
    start_outline, start_pins, start_clocks = read_frozen(args.start)
    final_outline, final_pins, final_clocks = read_frozen(args.final)
    cones = read_cones(args.cones)
    if not cones:
        raise Unreadable(f"{args.cones}: no cone cells")

    def kept(cells):
        return {name: cell for name, cell in cells.items() if not is_fill(cell[0], args.fill)}

    start = kept(start)
    final = kept(final)
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    resized = sorted(name for name in start if name in final and start[name][0] != final[name][0])
    moved = sorted(name for name in start if name in final and start[name][1:] != final[name][1:])

    def fixed(name, cell):
        return SEQUENTIAL.match(cell[0]) or cell[0] in macros or cell[0].startswith("ICG")

    clock_cells = {inst for connections, wires in start_clocks.values() for inst, pin in connections}
    findings = [
        ("outline", 0 if start_outline == final_outline else 1, f"{final_outline}"),
        ("pins", sum(1 for first, second in zip(start_pins, final_pins) if first != second)
         + abs(len(start_pins) - len(final_pins)), f"of {len(start_pins)}, in order"),
        ("moved_outside_cones", len([name for name in moved if name not in cones]), "cells"),
        ("resized_outside_cones", len([name for name in resized if name not in cones]), "cells"),
        ("removed_outside_cones", len([name for name in removed if name not in cones]), "cells"),
        ("flops_macros_changed", len([name for name in set(removed + resized + moved) if fixed(name, start[name])])
         + len([name for name in added if fixed(name, final[name])]), "cells"),
        ("clock_cells_changed", len([name for name in set(removed + resized + moved) if name in clock_cells]), "cells"),
        ("clock_nets", sum(1 for name in set(start_clocks) | set(final_clocks)
                           if start_clocks.get(name, (None,))[0] != final_clocks.get(name, (None,))[0]),
         f"of {len(start_clocks)} changed pins"),
        ("clock_wires", sum(1 for name in start_clocks
                            if name in final_clocks and start_clocks[name][1] != final_clocks[name][1]),
         "nets routed anew"),
        ("added_names", len([name for name in added if not name.startswith(args.prefix)]),
         f"cells without {args.prefix}"),
    ]

    print(f"B0 {args.start}: {len(start)} instances; B1 {args.final}: {len(final)}, fill left out")
    print(f"  added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, "
          f"cone cells {len(cones)}")
    for name in added:
        print(f"  added:   {name:<52} {final[name][0]}")
    for name in removed:
        print(f"  removed: {name:<52} {start[name][0]}")
    for name in resized:
        print(f"  resized: {name:<52} {start[name][0]} -> {final[name][0]}")
    for name in moved:
        print(f"  moved:   {name:<52} {start[name][1:]} -> {final[name][1:]}")
    failed = 0
    for key, count, unit in findings:
        state = "PASS" if count == 0 else "FAIL"
        failed += count != 0
        print(f"{state}  {key:<22} {count:>6}  {unit}")
    return 1 if failed else 0


# ==================================================================
# Report
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="B0 ECO against its bounds on A0, or B1's frozen layout on B0")
    parser.add_argument("start", help="routed DEF before the ECO (A0, or B0 with --cones)")
    parser.add_argument("final", help="routed DEF after the ECO (B0, or B1 with --cones)")
    parser.add_argument("--lef", action="append", required=True, help="cell and memory LEF, repeated")
    parser.add_argument("--fill", nargs="+", required=True, help="fill and decap masters")
    parser.add_argument("--tap", required=True, help="tap master")
    parser.add_argument("--hold", default="hold*", help="instance names of hold buffers")
    parser.add_argument("--name", default="rxe_b0", help="configuration name of the pending keys")
    parser.add_argument("--pending-rows", help="file for the rows that would stand in signoff/pending")
    parser.add_argument("--cones", help="patch of a functional ECO, whose 'old' lines name the cone cells; "
                        "the check is then the frozen layout of B1 against B0")
    parser.add_argument("--prefix", default="eco_b1_", help="start of the names of cells that the ECO adds")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        macros = set()
        for path in args.lef:
            with open(path) as handle:
                if re.search(r"^\s*CLASS\s+BLOCK", handle.read(), re.M):
                    macros |= {master for master in read_sizes([path])}
        if args.cones:
            return frozen(args, macros)
        start = read_components(args.start)
        final = read_components(args.final)
        found = figures(start, final, sizes, args.fill, args.tap, macros, args.hold)
    except (OSError, Unreadable) as error:
        print(f"check_eco: FAIL, {error}")
        return 1

    print(f"A0 {args.start}: {found['a0_instances']} instances; B0 {args.final}: {found['b0_instances']}")
    print(f"  added {found['added_count']}, moved or resized {found['changed_count']}, "
          f"removed {found['removed_count']}, flops {found['flops']}, hold buffers {found['hold_buffers']}")
    for name in found["changed_names"][:20]:
        print(f"  changed: {name}")

    rows = []
    for key, limit, unit in BOUNDS:
        value = found[key]
        text = f"{value:.2f}" if isinstance(value, float) else f"{value}"
        state = "PASS" if value <= limit else "FAIL"
        print(f"{state}  {key:<18} {text:>8}  at most {limit} {unit}")
        if state == "FAIL":
            rows.append(f"{args.name}:eco:{key:<18} {text} {unit}, at most {limit} (check_eco.py, {args.final})")

    if args.pending_rows:
        with open(args.pending_rows, "w") as handle:
            handle.writelines(row + "\n" for row in rows)
    for row in rows:
        print(f"pending: {row}")
    return 1 if rows else 0


if __name__ == "__main__":
    sys.exit(main())
