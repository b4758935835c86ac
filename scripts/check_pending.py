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


# The text of a slack row begins with the worst slack and the failing
# endpoints it allows, such as "-12.4 ps (R12) on one path" or "-3.0 ps
# on 14 endpoints". A run may stand in parentheses after the slack, and
# the count is a numeral or a word up to ten, of endpoints, ends or paths.
COUNT_WORDS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5,
               "six": 6, "seven": 7, "eight": 8, "nine": 9, "ten": 10}
SLACK_ROW   = re.compile(r"(-?\d+(?:\.\d+)?) ps(?: \([^)]*\))? on (\d{1,3}(?:,\d{3})+|\d+|"
                         + "|".join(COUNT_WORDS) + r") (?:endpoint|end|path)s?\b")


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def listed_slack(text):
    match = SLACK_ROW.match(text)
    if not match:
        return None
    count = match.group(2)
    return float(match.group(1)), COUNT_WORDS[count] if count in COUNT_WORDS else int(count.replace(",", ""))


def judge_slack(key, worst, count, pending):
    if key not in pending:
        return ("FAIL", "negative and not listed as open") if worst < 0 else ("PASS", "met")
    if worst >= 0:
        return "FAIL", "met, so its open item must be removed"
    listed = listed_slack(pending[key])
    if listed is None:
        return "FAIL", "open item unparsed, its text must begin '<worst> ps on <count> endpoints'"
    allowed, allowed_count = listed
    limit = f"listed {allowed:.1f} ps on {allowed_count} endpoint{'s' if allowed_count != 1 else ''}"
    if worst < allowed:
        return "FAIL", f"below the {limit}"

    # The routed reports count no failing endpoints, so a routed miss
    # cannot be held to its row and fails even when listed
    if count is None:
        return "FAIL", f"no count of failing endpoints to hold to the {limit}"
    if count > allowed_count:
        return "FAIL", f"more endpoints than the {limit}"
    return "PASS", f"within the {limit}"


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(setup|hold)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(\d+)\s*$", line)
            if match and match.group(1) not in figures:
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
        if name == "drc":
            listed = key in pending
            if value > 0 and not listed:
                status, note = "FAIL", "not listed as open"
            elif value == 0 and listed:
                status, note = "FAIL", "met, so its open item must be removed"
            else:
                status, note = "PASS", "listed as open" if listed else "met"
            shown = f"{value} markers"
        else:
            status, note = judge_slack(key, value[0], None, pending)
            shown = f"worst {value[0]:.1f} ps, total {value[1]:.1f} ps"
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

    if not args.report and not args.seeds:
        parser.error("give --report, --seeds or both")
    try:
        rows = read_pending(args.pending)
    except OSError as error:
        print(f"FAIL  {args.pending} cannot be read ({error.strerror})")
        return 1
    pending = {key[len(args.key_prefix):]: text for key, text in rows.items() if key.startswith(args.key_prefix)}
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
        status, note = judge_slack(key, worst, count, pending)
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
