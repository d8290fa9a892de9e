"""Worst setup and hold path by launching and capturing clock, mode and
corner, from the timing reports of a sign-off run, as a reStructuredText
table. The reports hold the worst paths of each path group only, so a clock
pair whose paths all lie behind a worse pair of the same group is missing.

Usage: python3 scripts/worst_paths.py SIGNOFF_DIR [LEVEL]
"""
import pathlib
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit(__doc__)
root = pathlib.Path(sys.argv[1]) / "timing"
level = sys.argv[2] if len(sys.argv) == 3 else pathlib.Path(sys.argv[1]).name
if not root.is_dir():
    sys.exit(f"worst_paths: no timing folder in {sys.argv[1]}")

CLOCKED = re.compile(r"clocked by (\S+?)\)")


def paths(report):
    """Start, end, launching clock, capturing clock and slack of each path."""
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks and "No paths found" not in text and text.strip():
        sys.exit(f"worst_paths: no path in {report}")
    for block in blocks:
        head, _, _ = block.partition("Path Group:")
        start_text, _, end_text = head.partition("Endpoint: ")
        start = start_text.split()[0]
        end = end_text.split()[0] if end_text.split() else "?"
        launch = CLOCKED.search(start_text)
        capture = CLOCKED.search(end_text)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if slack is None:
            sys.exit(f"worst_paths: a path without slack in {report}, from {start}")
        launch_clock = launch.group(1) if launch else "none"
        capture_clock = capture.group(1) if capture else (group.group(1).strip() if group else "none")
        yield start, end, launch_clock, capture_clock, float(slack.group(1))


rows = []
for mode_dir in sorted(path for path in root.iterdir() if path.is_dir()):
    for corner_dir in sorted(path for path in mode_dir.iterdir() if path.is_dir()):
        for check in ("setup", "hold"):
            report = corner_dir / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"worst_paths: missing {report}")
            worst = {}
            for start, end, launch, capture, slack in paths(report):
                key = (launch, capture)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, start, end)
            for (launch, capture), (slack, start, end) in sorted(worst.items()):
                rows.append((check, mode_dir.name, corner_dir.name.split("_")[0], launch, capture,
                             f"{slack:+.3f}", start, end))

header = ("Check", "Mode", "Corner", "Launch", "Capture", "Slack (ns)", "Start point", "End point")
print(f"Worst path by clock pair, {level}")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
for row in [header] + rows:
    cells = [f"``{cell}``" if index >= 6 else cell for index, cell in enumerate(row)]
    print(f"   * - {cells[0]}")
    for cell in cells[1:]:
        print(f"     - {cell}")
