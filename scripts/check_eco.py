#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_eco.py    B0 ECO against its bounds on A0
# ------------------------------------------------------------------

import argparse
import fnmatch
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
# Report
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="B0 ECO against its bounds on A0")
    parser.add_argument("start", help="A0's routed DEF")
    parser.add_argument("final", help="B0's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and memory LEF, repeated")
    parser.add_argument("--fill", nargs="+", required=True, help="fill and decap masters")
    parser.add_argument("--tap", required=True, help="tap master")
    parser.add_argument("--hold", default="hold*", help="instance names of hold buffers")
    parser.add_argument("--name", default="rxe_b0", help="configuration name of the pending keys")
    parser.add_argument("--pending-rows", help="file for the rows that would stand in signoff/pending")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        macros = set()
        for path in args.lef:
            with open(path) as handle:
                if re.search(r"^\s*CLASS\s+BLOCK", handle.read(), re.M):
                    macros |= {master for master in read_sizes([path])}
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
