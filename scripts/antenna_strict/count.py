"""Counts the markers of the antenna report, by rule, with the largest
cumulative ratio of each, and fails if there is any marker.
Usage: python3 count.py REPORT.lyrdb"""
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

root = ElementTree.parse(sys.argv[1]).getroot()
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print("antenna_strict: FAIL, the report has no categories or items section")
    sys.exit(1)
names = [category.findtext("name") for category in categories.iter("category")]
counts = collections.Counter()
largest = {}
gates = set()
for item in items.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon")), None)
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    if polygon is None or not ratios:
        print(f"antenna_strict: FAIL, a marker of {category} without its gate or ratios")
        sys.exit(1)
    gates.add(polygon)
    counts[category] += 1
    largest[category] = max(largest.get(category, 0.0), max(ratios.values()))
print(f"antenna_strict: {len(names)} rules checked")
for category in sorted(counts):
    print(f"MISS  {category}: {counts[category]} markers, largest ratio {largest[category]:.1f}")
total = sum(counts.values())
verdict = "pass" if total == 0 else "FAIL"
print(f"antenna_strict: {verdict}, {total} markers on {len(gates)} gates")
sys.exit(0 if total == 0 else 1)
