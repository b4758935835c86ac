#!/usr/bin/env python3
# ------------------------------------------------------------------
# lib_figures.py    clock and port figures of a timing model
# ------------------------------------------------------------------

import argparse
import re
import sys

GROUPS = [
    ("rx_tdata", r"rx_tdata\[\d+\]"),
    ("csr_wdata", r"csr_wdata\[\d+\]"),
]


def read_pins(path):
    pins = {}
    pin = None
    timing = None
    depth = 0
    pin_depth = timing_depth = -1
    with open(path) as handle:
        text = handle.read()
    for raw in re.split(r"(?<=[{};])", text):
        line = raw.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
            pins.setdefault(pin, [])
            pin_depth = depth
        elif re.match(r"timing\s*\(\s*\)\s*\{", line) and pin is not None:
            timing = {"related": None, "type": None, "values": []}
            timing_depth = depth
        elif timing is not None:
            related = re.match(r'related_pin\s*:\s*"?([^";]+)"?', line)
            kind = re.match(r"timing_type\s*:\s*(\w+)", line)
            values = re.match(r"values\s*\((.*)\)", line, re.S)
            if related:
                timing["related"] = related.group(1)
            elif kind:
                timing["type"] = kind.group(1)
            elif values:
                numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.group(1))
                timing["values"].extend(float(number) for number in numbers)
        depth += raw.count("{") - raw.count("}")
        if timing is not None and depth <= timing_depth:
            pins[pin].append(timing)
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return pins


def span(timings, kind):
    values = [value for timing in timings if timing["type"] == kind for value in timing["values"]]
    if not values:
        return None
    return min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description="clock and port figures of a timing model")
    parser.add_argument("lib")
    options = parser.parse_args()

    pins = read_pins(options.lib)
    if not pins:
        sys.exit(f"lib_figures: no pin read in {options.lib}")
    rows = []
    missing = []

    period = span(pins.get("clk", []), "minimum_period")
    if period is None:
        missing.append("clk minimum_period")
    else:
        rows.append(("clk least period (ps)", f"{period[1]:.1f}"))

    for clock in ("clk", "ctl_clk"):
        early = span(pins.get(clock, []), "min_clock_tree_path")
        late = span(pins.get(clock, []), "max_clock_tree_path")
        if early is None or late is None:
            missing.append(f"{clock} clock tree path")
            continue
        rows.append((f"{clock} tree path, early to late (ps)", f"{early[0]:.1f} to {late[1]:.1f}"))

    for name, pattern in GROUPS:
        members = [timings for pin, timings in pins.items() if re.fullmatch(pattern, pin)]
        if not members:
            missing.append(f"{name} pins")
            continue
        timings = [timing for pin_timings in members for timing in pin_timings]
        for kind, label in (("setup_rising", "setup"), ("hold_rising", "hold")):
            found = span(timings, kind)
            if found is None:
                missing.append(f"{name} {label}")
                continue
            rows.append((f"{name} {label} (ps), {len(members)} pins", f"{found[0]:.1f} to {found[1]:.1f}"))

    for label, value in rows:
        print(f"{label:44s} {value}")
    if missing:
        print("lib_figures: not found: " + ", ".join(missing), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
