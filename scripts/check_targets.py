#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_targets.py    routed outline, clock and flavour targets
# ------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from decimal import Decimal

# ==================================================================
# Targets
# ==================================================================

# Key, clock, corner, figure, lowest, highest, unit; a clock of None
# reads the figure from the top of the summary
TARGETS = [
    # Zavijava-RXE Specification, section 8.1
    ("routed_utilization",     None,      None,   "utilization_pct", 61.0,  63.0,  "%"),
    # The specification gives the aspect without a tolerance, so 2% either
    # side of 1.2 is allowed, the same as the floorplan check.
    ("routed_aspect",          None,      None,   "aspect",          1.176, 1.224, ""),

    # Zavijava-RXE Specification, section 9
    ("clk_insertion_slow",     "clk",     "slow", "mean_ps",         None,  380.0, "ps"),
    ("ctl_clk_insertion_slow", "ctl_clk", "slow", "mean_ps",         420.0, 480.0, "ps"),
    ("clk_skew_slow",          "clk",     "slow", "skew_ps",         None,  60.0,  "ps"),
    ("clk_skew_fast",          "clk",     "fast", "skew_ps",         None,  60.0,  "ps"),
    ("ctl_clk_skew_slow",      "ctl_clk", "slow", "skew_ps",         None,  60.0,  "ps"),
    ("ctl_clk_skew_fast",      "ctl_clk", "fast", "skew_ps",         None,  60.0,  "ps"),

    # Zavijava-RXE Specification, section 3.5
    ("slvt_share",             None,      None,   "slvt_pct",        None,  28.0,  "%"),
]

# Zavijava-RXE Specification, section 1: about 85,000 placed cells at
# LANES = 2, held within 10%
PLACED_CELLS = ("placed_cells", 76500, 93500)

# The text of an open row begins with the figure it allows, in the
# target's unit as printed here, such as "64.38% (R14) ...", "75.0 ps ..."
# or "122,015 placed cells (R12) ...". A figure further outside the limit
# than the listed one fails.
ROW_FIGURES = {
    "%":     (re.compile(r"(\d+(?:\.\d+)?)%"),                             "<figure>%"),
    "":      (re.compile(r"(\d+(?:\.\d+)?)(?![\w.%])"),                   "<figure>"),
    "ps":    (re.compile(r"(\d+(?:\.\d+)?) ps\b"),                         "<figure> ps"),
    "cells": (re.compile(r"(\d{1,3}(?:,\d{3})+|\d+) (?:placed )?cells\b"), "<count> placed cells"),
}


# ==================================================================
# Inputs
# ==================================================================

def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Missing(Exception):
    pass


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"'{where}' is {value!r}, not a number")
    return float(value)


def lookup(summary, clock, corner, figure):
    if clock is None:
        place = summary
        where = figure
    else:
        clocks = summary.get("clocks")
        if not isinstance(clocks, dict) or clock not in clocks:
            raise Missing(f"no clock '{clock}'")
        if not isinstance(clocks[clock], dict) or corner not in clocks[clock]:
            raise Missing(f"no corner '{corner}' for clock '{clock}'")
        place = clocks[clock][corner]
        where = f"clocks.{clock}.{corner}.{figure}"
        if not isinstance(place, dict) or number(place.get("sinks"), f"clocks.{clock}.{corner}.sinks") < 1:
            raise Missing(f"clock '{clock}' has no sinks at corner '{corner}'")
    if not isinstance(place, dict) or figure not in place:
        raise Missing(f"no figure '{where}'")
    return number(place[figure], where)


def read_placed_cells(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "total":
                try:
                    return int(words[1])
                except ValueError:
                    raise Missing(f"total line '{line.strip()}' has no cell count")
    raise Missing("no total line")


def with_unit(text, unit):
    if not unit or unit == "%":
        return f"{text}{unit}"
    return f"{text} {unit}"


def limit_text(lowest, highest, unit):
    if lowest is None:
        return "at most " + with_unit(f"{highest:g}", unit)
    return with_unit(f"{lowest:g} to {highest:g}", unit)


# A miss is compared with its listed figure at the printed precision, so
# a measured 64.381% stays within a listed 64.38%
def judge(value, shown, lowest, highest, row, unit):
    met = value <= highest and (lowest is None or value >= lowest)
    if row is None:
        return ("PASS", "met") if met else ("FAIL", "missed and not listed as open")
    if met:
        return "FAIL", "met, so its open item must be removed"

    pattern, form = ROW_FIGURES[unit]
    match = pattern.match(row)
    if not match:
        return "FAIL", f"open item unparsed, its text must begin '{form}'"
    allowed = Decimal(match.group(1).replace(",", ""))
    listed = match.group(1) if unit == "cells" else with_unit(match.group(1), unit)

    if value > highest:
        beyond, side = shown > allowed, "over"
    else:
        beyond, side = shown < allowed, "below"
    if beyond:
        return "FAIL", f"missed, {side} the listed {listed}"
    return "PASS", f"missed, within the listed {listed}"


# ==================================================================
# Check
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key-prefix", default="",
                        help="prefix of the open-item keys of a stepping other than the flow's own, such as c0_")
    parser.add_argument("--units", required=True, help="placed cell count by unit")
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
    except OSError as error:
        print(f"FAIL  {args.pending} cannot be read ({error.strerror})")
        return 1
    pending = {key[len(args.key_prefix):]: text for key, text in rows.items() if key.startswith(args.key_prefix)}
    try:
        with open(args.summary) as handle:
            summary = json.load(handle)
    except OSError as error:
        print(f"FAIL  {args.summary} cannot be read ({error.strerror})")
        return 1
    except json.JSONDecodeError as error:
        print(f"FAIL  {args.summary} is not JSON ({error})")
        return 1
    if not isinstance(summary, dict):
        print(f"FAIL  {args.summary} holds no summary object")
        return 1

    failures = 0

    # Figures on estimated wires are not the routed design's
    wires = summary.get("wires")
    if wires != "extracted":
        print(f"FAIL  {'wires':<24} {wires} (the targets need extracted wires)")
        failures += 1

    for key, clock, corner, figure, lowest, highest, unit in TARGETS:
        try:
            value = lookup(summary, clock, corner, figure)
        except Missing as error:
            print(f"FAIL  {key:<24} {error} in {args.summary}")
            failures += 1
            continue
        digits = 3 if figure == "aspect" else 2 if unit == "%" else 1
        printed = f"{value:.{digits}f}"
        status, note = judge(value, Decimal(printed), lowest, highest, pending.get(key), unit)
        failures += status == "FAIL"
        print(f"{status}  {key:<24} {with_unit(printed, unit)}, limit {limit_text(lowest, highest, unit)} ({note})")

    key, lowest, highest = PLACED_CELLS
    try:
        cells = read_placed_cells(args.units)
    except OSError as error:
        print(f"FAIL  {key:<24} {args.units} cannot be read ({error.strerror})")
        failures += 1
    except Missing as error:
        print(f"FAIL  {key:<24} {error} in {args.units}")
        failures += 1
    else:
        status, note = judge(cells, Decimal(cells), lowest, highest, pending.get(key), "cells")
        failures += status == "FAIL"
        print(f"{status}  {key:<24} {cells:,}, limit {lowest:,} to {highest:,} ({note})")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
