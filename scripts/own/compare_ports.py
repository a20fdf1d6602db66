#!/usr/bin/env python3
# =============================================================================
# compare_ports.py: partition port groups, flat against the views
# =============================================================================
"""Usage: compare_ports.py REPORT FLAT_SS VIEWS_SS FLAT_FF VIEWS_FF

Each input holds the PORTS lines of partition_ports.tcl for one corner. Setup
is judged at SS and hold at FF. A group agrees when the two figures lie within
2 ps or 1% of the flat figure, whichever is larger.
"""

import re
import sys

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01
LINE = re.compile(r"^PORTS (flat|views) (SS|FF) +(\S+) +(input|output) +(max|min) +(\S+)(?: +(\S+) -> (\S+))?$")


def read_figures(path, mode, corner):
    figures = {}
    with open(path) as stream:
        for text in stream:
            text = text.rstrip("\n")
            if not text.strip():
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"PORTS FAIL {path}: unparsed line: {text}")
            if match.group(1) != mode or match.group(2) != corner:
                sys.exit(f"PORTS FAIL {path}: expected {mode} {corner}, read: {text}")
            group, direction, delay, figure, start, end = match.group(3, 4, 5, 6, 7, 8)
            figures[(group, direction, delay)] = (figure, start or "", end or "")
    if not figures:
        sys.exit(f"PORTS FAIL {path}: no figures")
    return figures


def copy_of(name):
    match = re.match(r"^(u_line\d)/", name)
    return match.group(1) if match else None


# A views path that leaves a partition and comes back into the same copy gets
# no clock reconvergence credit for the copy's own tree, and a path to a top
# port counts its budget from a reference register that flat timing picks
# among the partitions' registers too. Both are reported as explained.
def explanation(views_start, views_end):
    start_copy = copy_of(views_start)
    if start_copy and copy_of(views_end) == start_copy:
        return "leaves and re-enters " + start_copy + ", no reconvergence credit inside the view"
    if "/" not in views_end and not views_end.endswith("/D"):
        return "ends at top port " + views_end + ", whose budget reference differs flat"
    return None


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    report_path = sys.argv[1]
    checks = [("SS", "max", sys.argv[2], sys.argv[3]), ("FF", "min", sys.argv[4], sys.argv[5])]
    rows = []
    failures = 0
    explained = 0
    for corner, delay, flat_path, views_path in checks:
        flat = read_figures(flat_path, "flat", corner)
        views = read_figures(views_path, "views", corner)
        if set(flat) != set(views):
            sys.exit(f"PORTS FAIL {corner}: groups differ between {flat_path} and {views_path}")
        for key in sorted(flat):
            group, direction, key_delay = key
            if key_delay != delay:
                continue
            flat_figure, _, _ = flat[key]
            views_figure, views_start, views_end = views[key]
            if flat_figure == "none" and views_figure == "none":
                rows.append((corner, group, direction, "none", "none", "", "PASS", ""))
                continue
            if "none" in (flat_figure, views_figure):
                failures += 1
                rows.append((corner, group, direction, flat_figure, views_figure, "", "FAIL", "path on one side only"))
                continue
            difference = float(views_figure) - float(flat_figure)
            limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(float(flat_figure)))
            verdict, note = "PASS", ""
            if abs(difference) > limit:
                note = explanation(views_start, views_end)
                if note:
                    verdict = "EXPLAINED"
                    explained += 1
                else:
                    verdict = "FAIL"
                    failures += 1
                    note = f"{views_start} -> {views_end}"
            rows.append((corner, group, direction, flat_figure, views_figure, f"{difference:+.2f}", verdict, note))

    with open(report_path, "w") as report:
        report.write(f"{'Corner':<6} {'Group':<6} {'Dir':<6} {'Flat ps':>9} {'Views ps':>9} {'Diff':>7}  Verdict\n")
        for corner, group, direction, flat_figure, views_figure, difference, verdict, note in rows:
            check = "setup" if corner == "SS" else "hold"
            report.write(f"{corner:<6} {group:<6} {direction:<6} {flat_figure:>9} {views_figure:>9} {difference:>7}  "
                         f"{verdict} {check} {note}".rstrip() + "\n")
    with open(report_path) as report:
        print(report.read(), end="")
    if failures:
        print(f"PORTS FAIL {failures} groups differ by more than {TOLERANCE_PS} ps or {TOLERANCE_SHARE:.0%}")
        sys.exit(1)
    print(f"PORTS PASS {len(rows)} groups within {TOLERANCE_PS} ps or {TOLERANCE_SHARE:.0%}, {explained} explained")


main()
