#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_current.py    current of each bump from the IR maps
# ------------------------------------------------------------------

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bump_sources import read_pads  # noqa: E402


def pad_boxes(pads, units, layer):
    boxes = []
    for pad_layer, x, y, box in pads:
        if pad_layer != layer:
            continue
        boxes.append(((x + box[0]) / units, (y + box[1]) / units, (x + box[2]) / units, (y + box[3]) / units))
    return boxes


def bump_currents(path, boxes, cut):
    totals = [0.0] * len(boxes)
    cuts = [0] * len(boxes)
    outside = 0
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) != 7 or header[6] != "Current":
            raise ValueError(f"{path}: unexpected header {header}")
        for row in rows:
            if {row[0], row[3]} != set(cut):
                continue
            x, y, current = float(row[1]), float(row[2]), float(row[6])
            for index, (x0, y0, x1, y1) in enumerate(boxes):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    totals[index] += current
                    cuts[index] += 1
                    break
            else:
                outside += 1
    return totals, cuts, outside


def worst_point(path, net, supply):
    worst = None
    with open(path) as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            voltage = float(row["Voltage"])
            drop = supply - voltage if net != "VSS" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, float(row["X location"]), float(row["Y location"]), row["Instance"])
    if worst is None:
        raise ValueError(f"{path}: no voltage row")
    return worst


def main():
    parser = argparse.ArgumentParser(description="current of each bump from the IR maps")
    parser.add_argument("def_file", help="routed DEF with the bump pads")
    parser.add_argument("ir_dir", help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--layer", default="Pad")
    parser.add_argument("--below", default="M9", help="layer under the pads")
    parser.add_argument("--supply", type=float, default=0.7)
    options = parser.parse_args()

    pads, units = read_pads(options.def_file)
    failed = False
    print(f"{'rail':5s} {'bumps':>5s} {'total mA':>9s} {'least mA':>9s} {'mean mA':>8s} {'most mA':>8s}"
          f"  {'most at (um)':>18s}  {'drop mV':>7s}  worst point (um)")
    for net in options.nets.split(","):
        boxes = pad_boxes(pads.get(net, []), units, options.layer)
        if not boxes:
            print(f"bump_current: no {options.layer} pad of {net} in {options.def_file}", file=sys.stderr)
            failed = True
            continue
        totals, cuts, outside = bump_currents(os.path.join(options.ir_dir, f"{net}.current.csv"),
                                              boxes, (options.below, options.layer))
        empty = [index for index, count in enumerate(cuts) if count == 0]
        if empty:
            print(f"bump_current: {len(empty)} {net} pads have no {options.below} cut in the map", file=sys.stderr)
            failed = True
        if outside:
            print(f"bump_current: {outside} {net} cuts lie outside every pad", file=sys.stderr)
            failed = True
        milliamps = [total * 1000.0 for total in totals]
        most = max(range(len(boxes)), key=lambda index: milliamps[index])
        centre = ((boxes[most][0] + boxes[most][2]) / 2, (boxes[most][1] + boxes[most][3]) / 2)
        drop, x, y, _ = worst_point(os.path.join(options.ir_dir, f"{net}.voltage.csv"), net, options.supply)
        print(f"{net:5s} {len(boxes):5d} {sum(milliamps):9.1f} {min(milliamps):9.2f} "
              f"{sum(milliamps) / len(boxes):8.2f} {milliamps[most]:8.2f}  ({centre[0]:7.3f}, {centre[1]:7.3f})"
              f"  {drop * 1000.0:7.2f}  ({x:.3f}, {y:.3f})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
