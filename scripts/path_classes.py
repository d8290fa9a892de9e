"""Worst path of each class, before and after, as a reStructuredText table.

A class is a level (or the flat run), a mode, a check and a clock pair, the
four lane clocks taken together. Each side gives the worst slack over the
corners with its path. Inputs are the tables of scripts/worst_paths.py (one
a level) and the worst_paths.rst of scripts/flat_timing.

Usage: python3 scripts/path_classes.py BEFORE_BRANCH BEFORE_TOP BEFORE_FLAT AFTER_BRANCH AFTER_TOP AFTER_FLAT
"""
import re
import sys


def list_table(path):
    """Rows of a list-table from worst_paths.py."""
    rows = []
    for block in open(path).read().split("   * - ")[2:]:
        cells = [line.strip().removeprefix("- ").strip() for line in block.strip().split("\n")]
        check, mode, corner, launch, capture, slack, start, end = cells[:8]
        rows.append((mode, check, launch, capture, corner, float(slack), start, end))
    return rows


def simple_table(path):
    """Rows of the simple table that flat_timing writes."""
    rows = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 9 and fields[0] in ("func", "shift") and fields[1] in ("setup", "hold"):
            mode, check, launch, capture, corner, slack, start, end, _ = fields
            rows.append((mode, check, launch, capture, corner, float(slack), start, end))
    return rows


def classes(rows):
    worst = {}
    for mode, check, launch, capture, corner, slack, start, end in rows:
        if "path delay" in capture or capture == "path":
            continue
        launch = re.sub(r"lane_clk\d", "lane_clkN", launch)
        capture = re.sub(r"lane_clk\d", "lane_clkN", capture)
        key = (mode, check, launch, capture)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, corner, start.strip("`"), end.strip("`"))
    return worst


if len(sys.argv) != 7:
    sys.exit(__doc__)
levels = ("pimc_branch", "pimc_top", "flat")
readers = (list_table, list_table, simple_table)
before = {level: classes(read(path)) for level, read, path in zip(levels, readers, sys.argv[1:4])}
after = {level: classes(read(path)) for level, read, path in zip(levels, readers, sys.argv[4:7])}
for level in levels:
    if not before[level] or not after[level]:
        sys.exit(f"path_classes: no rows for {level}")

print(".. list-table::")
print("   :header-rows: 1")
print()
header = ("Level", "Mode", "Check", "Launch", "Capture", "Before (ns)", "After (ns)", "Worst path after")
print("   * - " + "\n     - ".join(header))
for level in levels:
    for key in sorted(set(before[level]) | set(after[level])):
        mode, check, launch, capture = key
        old = before[level].get(key)
        new = after[level].get(key)
        old_text = f"{old[0]:+.3f} {old[1]}" if old else "none"
        new_text = f"{new[0]:+.3f} {new[1]}" if new else "none"
        path = f"``{new[2]}`` to ``{new[3]}``" if new else ""
        cells = (level, mode, check, launch, capture, old_text, new_text, path)
        print("   * - " + "\n     - ".join(cells))
