#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_pending.py    own figures against the open-items list
# ------------------------------------------------------------------

import argparse
import re
import sys

# Figure key, line label in the timing report, column of the worst slack
FIGURES = [
    ("placed_setup_slack", "setup"),
    ("placed_hold_slack",  "hold"),
]


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(setup|hold)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(\d+)", line)
            if match:
                figures[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
    return figures


def read_routed(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*router DRC markers\s+(\d+)", line)
            if match:
                figures["drc"] = int(match.group(1))
            match = re.match(r"\s*(slow|fast)\s+(setup|hold)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)", line)
            if match:
                figures[match.group(1) + "_" + match.group(2)] = (float(match.group(3)), float(match.group(4)))
    return figures


def check_routed(path, pending):
    try:
        figures = read_routed(path)
    except FileNotFoundError:
        print(f"FAIL  {path} does not exist")
        return 1
    failures = 0
    wanted = [("router_drc", "drc")] + [(f"routed_{c}_{k}_slack", f"{c}_{k}") for c in ("slow", "fast") for k in ("setup", "hold")]
    for key, name in wanted:
        if name not in figures:
            print(f"FAIL  {key:<24} no figure in {path}")
            failures += 1
            continue
        value = figures[name]
        bad = value > 0 if name == "drc" else value[0] < 0
        shown = f"{value} markers" if name == "drc" else f"worst {value[0]:.1f} ps, total {value[1]:.1f} ps"
        listed = key in pending
        if bad and not listed:
            status, note = "FAIL", "not listed as open"
        elif not bad and listed:
            status, note = "FAIL", "met, so its open item must be removed"
        else:
            status, note = "PASS", "listed as open" if listed else "met"
        failures += status == "FAIL"
        print(f"{status}  {key:<24} {shown} ({note})")
    return failures


# Integrity counts of the routed design, each zero unless listed as open
INTEGRITY = [
    ("unconstrained_endpoints", "unconstrained endpoints"),
    ("unmatched_constraints",   "unmatched constraints"),
    ("illegal_macros",          "illegal macros"),
    ("unconnected_supplies",    "unconnected supply pins"),
    ("unrouted_nets",           "unrouted nets"),
]


def check_integrity(path, pending):
    try:
        with open(path) as handle:
            text = handle.read()
    except FileNotFoundError:
        print(f"FAIL  {path} does not exist")
        return 1
    failures = 0
    for key, label in INTEGRITY:
        match = re.search(rf"^{label}\s+(\d+)\s*$", text, re.M)
        if not match:
            print(f"FAIL  {key:<24} no '{label}' line in {path}")
            failures += 1
            continue
        count = int(match.group(1))
        listed = key in pending
        if count > 0 and not listed:
            status, note = "FAIL", "not listed as open"
        elif count == 0 and listed:
            status, note = "FAIL", "met, so its open item must be removed"
        else:
            status, note = "PASS", "listed as open" if listed else "met"
        failures += status == "FAIL"
        print(f"{status}  {key:<24} {count} ({note})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--integrity")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    try:
        figures = read_report(args.report)
    except FileNotFoundError:
        print(f"FAIL  {args.report} does not exist")
        return 1

    failures = 0
    for key, label in FIGURES:
        if label not in figures:
            print(f"FAIL  {key:<20} no '{label}' line in {args.report}")
            failures += 1
            continue
        worst, total, count = figures[label]
        listed = key in pending
        if worst < 0 and not listed:
            status = "FAIL"
            note = "negative and not listed as open"
        elif worst >= 0 and listed:
            status = "FAIL"
            note = "met, so its open item must be removed"
        else:
            status = "PASS"
            note = "listed as open" if listed else "met"
        failures += status == "FAIL"
        print(f"{status}  {key:<20} worst {worst:.1f} ps, total {total:.1f} ps, {count} endpoints ({note})")
    if args.routed:
        failures += check_routed(args.routed, pending)
    if args.integrity:
        failures += check_integrity(args.integrity, pending)
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
