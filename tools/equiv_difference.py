#!/usr/bin/env python3
# ------------------------------------------------------------------
# equiv_difference.py    counterexample of B1 against B0 by register
# ------------------------------------------------------------------

import argparse
import fnmatch
import json
import sys

GENERATOR = "tools/equiv_difference.py"


def point_register(point):
    """Register, port or memory pin of a compare point."""
    return point.rsplit(":", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Counterexample of a netlist comparison, by register")
    parser.add_argument("report", help="report.json of the equivalence tool")
    parser.add_argument("--allowed", nargs="+", required=True, help="patterns of the points that may differ")
    parser.add_argument("--out", required=True, help="record of the counterexample")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"equiv_difference: FAIL, {error}")
        return 1

    comparison = report.get("comparison") or {}
    differences = comparison.get("differences") or []
    failing = (report.get("diagnosis") or {}).get("failing") or []
    points = {}
    for item in differences:
        points.setdefault(item["candidate"], {"witness": item.get("witness", {}), "frames": item.get("frames")})
    for item in failing:
        entry = points.setdefault(item["candidate"], {"witness": {}, "frames": None})
        entry["values"] = item.get("values")
        entry["leaves"] = item.get("leaves", {})

    lines = [f"# generated-by: {GENERATOR}",
             f"Counterexample of {args.report}",
             "",
             f"verdict      {report.get('verdict')} (exit {report.get('exit_code')})",
             f"first        {report.get('why')}",
             f"points       {len(points)} named, {len(differences)} with a witness, "
             f"{(report.get('diagnosis') or {}).get('failing_found', len(points))} found"
             f"{', the rest left out of the report' if comparison.get('differences_truncated') else ''}",
             ""]
    outside = []
    lines.append(f"{'point':<48} {'register':<40} {'B0':>3} {'B1':>3}  allowed")
    for point in sorted(points):
        register = point_register(point)
        allowed = any(fnmatch.fnmatchcase(register, pattern) for pattern in args.allowed)
        values = points[point].get("values") or ["-", "-"]
        if not allowed:
            outside.append(point)
        lines.append(f"{point:<48} {register:<40} {values[0]!s:>3} {values[1]!s:>3}  {'yes' if allowed else 'NO'}")
    lines.append("")

    # The first witness in full: the inputs and register states of frame 1
    if differences:
        first = differences[0]
        lines.append(f"Witness of {first['candidate']}, {first.get('frames')} frame(s)")
        for name, value in sorted(first.get("witness", {}).items()):
            lines.append(f"  {name:<60} {value}")
        lines.append("")

    state = 0
    if report.get("exit_code") != 1 or not points:
        lines.append("FAIL  the comparison gave no counterexample")
        state = 1
    elif outside:
        lines.append(f"FAIL  {len(outside)} points differ outside {' '.join(args.allowed)}")
        state = 1
    else:
        lines.append(f"PASS  every differing point is one of {' '.join(args.allowed)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return state


if __name__ == "__main__":
    sys.exit(main())
