#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py    pin order of the tile from a routed DEF
# ------------------------------------------------------------------

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")

# Interfaces by prefix, and the clock and reset pins by name
INTERFACES = [
    ("rx_", "rx_"), ("wr0_", "wr0_"), ("wr1_", "wr1_"), ("rfl_", "rfl_"), ("cpl_", "cpl_"),
    ("csr_", "csr_"), ("scan_", "scan_"), ("clk", "clock"), ("ctl_clk", "clock"),
    ("rst_n", "reset"), ("ctl_rst_n", "reset"),
]


def interface(name):
    for prefix, label in INTERFACES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return label
    return None


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    with open(path) as handle:
        in_pins = False
        for line in handle:
            if not in_pins:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if line.startswith("PINS"):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
            if match:
                special = "+ SPECIAL" in match.group(2)
                direction = re.search(r"DIRECTION (\w+)", match.group(2))
                current = {"name": match.group(1), "special": special,
                           "direction": direction.group(1).lower() if direction else None,
                           "ports": []}
                pins.append(current)
                continue
            match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and current is not None:
                current["ports"].append([match.group(1), tuple(int(v) for v in match.group(2, 3, 4, 5)), None])
                continue
            match = re.match(r"\s*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and current is not None and current["ports"]:
                if match.group(3) != "N":
                    raise ValueError(f"{path}: pin {current['name']} has orientation {match.group(3)}")
                current["ports"][-1][2] = (int(match.group(1)), int(match.group(2)))
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    return units, die, pins


def place(pin, units, die):
    """Edge, layer, position along the edge and centre of a signal pin, in um."""
    if len(pin["ports"]) != 1 or pin["ports"][0][2] is None:
        raise ValueError(f"pin {pin['name']} has {len(pin['ports'])} placed shapes, not one")
    layer, box, origin = pin["ports"][0]
    x = (origin[0] + (box[0] + box[2]) / 2) / units
    y = (origin[1] + (box[1] + box[3]) / 2) / units
    left, bottom, right, top = (value / units for value in die)
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(gaps, key=gaps.get)

    # A pin on an edge touches it; one further in is no edge pin
    half = max(box[2] - box[0], box[3] - box[1]) / units
    if gaps[edge] > half:
        raise ValueError(f"pin {pin['name']} stands {gaps[edge]:.3f} um inside the {edge} edge")
    along = y - bottom if edge in ("west", "east") else x - left
    return edge, layer, along, x, y


def compare(rows, path):
    """Differences between the pins found and a committed table, as lines."""
    committed = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for line in lines[1:]:
        fields = line.rstrip("\n").split(",")
        committed[fields[0]] = fields[1:6]
    found = {row[2]: [row[3], row[4], row[5], row[6], f"{row[1]:.3f}"] for row in rows}
    faults = []
    for name in sorted(set(committed) | set(found)):
        if name not in found:
            faults.append(f"{name}: in the table, not in the layout")
        elif name not in committed:
            faults.append(f"{name}: in the layout, not in the table")
        elif found[name] != committed[name]:
            faults.append(f"{name}: {' '.join(found[name])} in the layout, {' '.join(committed[name])} in the table")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Pin order of the tile from its routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", help="CSV file; default standard output")
    parser.add_argument("--stepping", default="a0")
    parser.add_argument("--run", help="run that made the DEF, for the file's first line")
    parser.add_argument("--check", help="committed table that the pins must equal")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        rows = []
        for pin in pins:
            if pin["special"]:
                continue
            label = interface(pin["name"])
            if label is None:
                raise ValueError(f"pin {pin['name']} belongs to no interface")
            edge, layer, along, x, y = place(pin, units, die)
            rows.append((EDGES.index(edge), along, pin["name"], pin["direction"], label, edge, layer, x, y))
    except (OSError, ValueError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    # West and east edges from south to north, north and south edges from west to east
    rows.sort(key=lambda row: (row[0], row[1], row[2]))
    source = f"run {args.run}, " if args.run else ""
    lines = [f"# Generated by scripts/pin_table.py from the routed DEF ({source}stepping {args.stepping}); "
             f"positions in um, along the edge from its south or west end",
             "pin,direction,interface,edge,layer,position_um,x_um,y_um"]
    for _, along, name, direction, label, edge, layer, x, y in rows:
        lines.append(f"{name},{direction},{label},{edge},{layer},{along:.3f},{x:.3f},{y:.3f}")

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"pin_table: {len(rows)} signal pins, "
          + ", ".join(f"{edge} {sum(1 for row in rows if row[5] == edge)}" for edge in EDGES),
          file=sys.stderr)

    if args.check:
        try:
            faults = compare(rows, args.check)
        except (OSError, IndexError) as error:
            print(f"FAIL  pin_order  {args.check} cannot be read: {error}")
            return 1
        if faults:
            print(f"FAIL  pin_order  {len(faults)} pins differ from {args.check}")
            for fault in faults[:20]:
                print(f"        {fault}")
            return 1
        print(f"PASS  pin_order  {len(rows)} pins equal {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
