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


# Seeded runs of the header limit: the steppings whose miss the open item
# names, and those that must pass every seed
SEEDS_KEY      = "header_limit_seeds"
SEEDS_LISTED   = ("a0", "b1")
SEEDS_CLEAN    = ("c0",)
SEEDS_LINE     = re.compile(r"^(\w+) (\w+): (\d+) of (\d+) seeds pass(?:, failing seeds ([\d ]+))?, "
                            r"(\d+) failing otherwise than by a late header$")


def check_seeds(path, pending, clean_only=False):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except FileNotFoundError:
        print(f"FAIL  {path} does not exist")
        return 1
    failures = 0
    results = {}
    for line in lines:
        match = SEEDS_LINE.match(line)
        if not match:
            print(f"FAIL  {SEEDS_KEY:<24} unparsed line in {path}: {line}")
            failures += 1
            continue
        step, test, passed, total, _, other = match.groups()
        results[step] = (test, int(total) - int(passed), int(total), int(other))
    missed = 0
    if clean_only and not any(step in results for step in SEEDS_CLEAN):
        print(f"FAIL  {SEEDS_KEY:<24} no line of {' or '.join(SEEDS_CLEAN)} in {path}")
        return failures + 1
    for step in () if clean_only else SEEDS_LISTED:
        if step not in results:
            print(f"FAIL  {SEEDS_KEY:<24} no {step} line in {path}")
            failures += 1
            continue
        test, failed, total, other = results[step]
        if other:
            print(f"FAIL  {SEEDS_KEY:<24} {step} {test}: {other} of {total} seeds fail otherwise than by a late header")
            failures += 1
        missed += failed
        print(f"      {SEEDS_KEY:<24} {step} {test}: {failed} of {total} seeds with a late header")
    for step in SEEDS_CLEAN:
        if step in results:
            test, failed, total, other = results[step]
            status = "FAIL" if failed else "PASS"
            failures += status == "FAIL"
            print(f"{status}  {SEEDS_KEY:<24} {step} {test}: {failed} of {total} seeds fail, none may")
    if clean_only:
        return failures
    listed = SEEDS_KEY in pending
    if missed and not listed:
        status, note = "FAIL", "not listed as open"
    elif not missed and listed:
        status, note = "FAIL", "met, so its open item must be removed"
    else:
        status, note = "PASS", "listed as open" if listed else "met"
    failures += status == "FAIL"
    print(f"{status}  {SEEDS_KEY:<24} {missed} seeds with a late header on {' and '.join(SEEDS_LISTED)} ({note})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report")
    parser.add_argument("--seeds", help="summary of a seeded run of the header limit")
    parser.add_argument("--clean-only", action="store_true", help="judge only the steppings that must pass every seed")
    parser.add_argument("--routed")
    parser.add_argument("--integrity")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key-prefix", default="",
                        help="prefix of the open-item keys of a stepping other than the flow's own, such as c0_")
    args = parser.parse_args()

    pending = {key[len(args.key_prefix):] for key in read_pending(args.pending) if key.startswith(args.key_prefix)}
    if not args.report and not args.seeds:
        parser.error("give --report, --seeds or both")
    failures = 0
    if args.seeds:
        failures += check_seeds(args.seeds, pending, args.clean_only)
    if not args.report:
        print(f"{failures} failed")
        return 1 if failures else 0
    try:
        figures = read_report(args.report)
    except FileNotFoundError:
        print(f"FAIL  {args.report} does not exist")
        return 1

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
