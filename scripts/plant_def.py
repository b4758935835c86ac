#!/usr/bin/env python3
# ------------------------------------------------------------------
# plant_def.py    floorplan faults planted in a copy of a DEF
# ------------------------------------------------------------------

import argparse
import re
import sys

from check_floorplan import (CACHE_PATTERN, STAGING_PATTERN, WEST_PATTERN, describe_place, lef_classes,
                             pad_text)

STAGING_SHIFT_UM = 20.0
PAD_SHIFT_UM     = 10.0
FLIPS            = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}

PLACEMENT = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
PAD_LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PAD_PLACE = re.compile(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")


def read_macros(path, blocks):
    macros = {}
    units = None
    section = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif section and words[0] == "-" and len(words) > 2 and words[2] in blocks:
                match = PLACEMENT.search(line)
                if match:
                    macros[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
    return macros, units


def place_text(macro, units):
    master, x, y, orient = macro
    return describe_place((master, (round(x / units, 4), round(y / units, 4)), orient), None)


def choose(macros):
    names = sorted(macros)
    staging = next((n for n in names if STAGING_PATTERN.search(n)), None)

    # Two cache macros of one master and orientation, so only their names tell them apart
    pair = None
    groups = {}
    for name in names:
        if CACHE_PATTERN.search(name):
            master, _, _, orient = macros[name]
            groups.setdefault((master, orient), []).append(name)
    for members in groups.values():
        if len(members) >= 2:
            pair = members[:2]
            break

    flipped = next((n for n in names if WEST_PATTERN.search(n) and macros[n][3] in FLIPS), None)
    return staging, pair, flipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--faults", required=True, help="expected report rows, one a line")
    args = parser.parse_args()

    blocks = {macro for macro, kind in lef_classes(args.lef).items() if kind == "BLOCK"}
    try:
        macros, units = read_macros(args.reference, blocks)
    except OSError as error:
        print(f"plant_def.py: {error}")
        return 1
    staging, pair, flipped = choose(macros)
    if units is None or staging is None or pair is None or flipped is None:
        print(f"plant_def.py: {args.reference} lacks the UNITS, staging, cache or west macros to plant")
        return 1

    # New placements by instance name
    moves = {}
    master, x, y, orient = macros[staging]
    moves[staging] = (master, x + round(STAGING_SHIFT_UM * units), y, orient)
    first, second = pair
    moves[first] = macros[first][:1] + macros[second][1:]
    moves[second] = macros[second][:1] + macros[first][1:]
    master, x, y, orient = macros[flipped]
    moves[flipped] = (master, x, y, FLIPS[orient])

    descriptions = {staging: f"staging macro moved {STAGING_SHIFT_UM} um east",
                    first: "cache macro swapped", second: "cache macro swapped",
                    flipped: "orientation flipped"}
    faults = []
    for name in sorted(moves):
        print(f"planted  {descriptions[name]}: {name} {place_text(macros[name], units)} "
              f"to {place_text(moves[name], units)}")
        faults.append(f"reference_macro {name} reference {place_text(macros[name], units)}, "
                      f"checked {place_text(moves[name], units)}")
    faults.append(f"reference_macros {len(macros)} reference macros, {len(macros)} checked, {len(moves)} differ")

    # Copy with the moves, the first VDD pad shifted north
    pad_shift = round(PAD_SHIFT_UM * units)
    pad = None
    section = None
    net = None
    box = None
    with open(args.reference, errors="replace") as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif section == "COMPONENTS" and len(words) > 2 and words[0] == "-" and words[1] in moves:
                _, x, y, orient = moves[words[1]]
                line = PLACEMENT.sub(lambda m: f"+ {m.group(1)} ( {x} {y} ) {orient}", line, count=1)
            elif section in ("PINS", "SPECIALNETS") and len(words) > 1 and words[0] == "-":
                net = words[1]
            elif section == "PINS" and net == "VDD" and pad is None:
                layer_match = PAD_LAYER.search(line)
                place_match = PAD_PLACE.search(line)
                if layer_match:
                    box = (layer_match.group(1),) + tuple(int(v) for v in layer_match.group(2, 3, 4, 5))
                elif place_match and box is not None:
                    x, y = int(place_match.group(2)), int(place_match.group(3))
                    pad = (box, x, y)
                    line = PAD_PLACE.sub(lambda m: f"+ {m.group(1)} ( {x} {y + pad_shift} )", line, count=1)
            elif section == "SPECIALNETS" and net == "VDD" and pad is not None:
                (layer, x0, y0, x1, y1), x, y = pad
                wire = f"{layer} {x1 - x0} + SHAPE STRIPE ( {x} {y + y0} ) ( {x} {y + y1} )"
                if wire in line:
                    line = line.replace(wire, f"{layer} {x1 - x0} + SHAPE STRIPE ( {x} {y + y0 + pad_shift} ) "
                                              f"( {x} {y + y1 + pad_shift} )")
            target.write(line)
    if pad is None:
        print(f"plant_def.py: no VDD bump pad in {args.reference}")
        return 1

    (layer, x0, y0, x1, y1), x, y = pad
    shape = ((round((x + (x0 + x1) / 2) / units, 4), round((y + (y0 + y1) / 2) / units, 4)),
             round((x1 - x0) / units, 4), round((y1 - y0) / units, 4), layer)
    moved = ((shape[0][0], round(shape[0][1] + PAD_SHIFT_UM, 4)),) + shape[1:]
    print(f"planted  bump pad moved {PAD_SHIFT_UM} um north: {pad_text('VDD', shape)} "
          f"to ({moved[0][0]:.3f}, {moved[0][1]:.3f})")
    faults.append(f"reference_pad {pad_text('VDD', shape)}, in the reference only")
    faults.append(f"reference_pad {pad_text('VDD', moved)}, in the checked DEF only")

    with open(args.faults, "w") as handle:
        handle.write("\n".join(faults) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
