#!/usr/bin/env python3
# Latency table of one restarts run, from its RESTART lines
# Usage: table.py LOG SOURCE COMMAND OUT_RST

import re
import sys

SPREAD_BOUND = 1.0
RELEASE_BOUND = 6
LANES = 4

FIELD = r"-?\d+(?:\.\d+)?"
LIST = rf"{FIELD}(?:,{FIELD}){{{LANES - 1}}}"
WHOLE_LIST = rf"\d+(?:,\d+){{{LANES - 1}}}"
START_LINE = re.compile(
    rf"^RESTART index=(\d+) seed=(\d+) set=(\d+) rbd=(\d+) skew_words=({LIST}) phase_ns=({LIST}) "
    rf"pin_to_output_cycles=({LIST}) release_to_output_cycles=({WHOLE_LIST})$")
SPREAD_LINE = re.compile(
    rf"^RESTART_SPREAD seed=(\d+) starts=(\d+) sets=(\d+) spread_cycles=({FIELD}) bound_cycles=({FIELD})$")

HEADER = """\
Latency over link restarts, {source}
{underline}

Seed {seed}, {starts} link starts in {sets} sets. The script and the
bench ran as::

{command}

Each set places every lane clock in its own slice of the lane period and
steps the widest lane skew from 0 to 6 words. The starts of a set differ
only by a drift of less than 0.9 ns, so their latencies must repeat within
one core cycle (design, Release and deterministic latency). A lane word is
32.55 ns, or 4.5 core cycles, and the columns list lanes 0 to 3.

* Skew is how many lane words earlier the lane's multiframe start reaches
  the lane pins than the latest lane's does.
* Phase is the time from an LMFC boundary edge of ``core_clk`` to the next
  rising edge of the lane clock, in ns.
* Pin to output runs from the lane clock edge at which the lane pins present
  the word that completes the multiframe start read at the release, to the
  ``core_clk`` edge at which its corrected sample is on ``rxout{{k}}_data``
  with valid high, in core cycles.
* Release to output runs from the release strobe edge B(n) + floor(9 RBD / 2)
  to that same output edge, in core cycles (bound {release_bound}).
* Spread is, for each lane, the largest pin-to-output latency of the set
  minus the smallest, and the column gives the largest over the four lanes.

.. list-table::
   :header-rows: 1

   * - Start
     - Set
     - RBD
     - Skew (words)
     - Phase (ns)
     - Pin to output (cycles)
     - Release to output (cycles)
     - Spread (cycles)
"""


def numbers(text):
    return [float(value) for value in text.split(",")]


def main():
    log_path, source, command, out_path = sys.argv[1:5]
    misses = []
    starts = []
    summary = None
    passed = False
    failed = False
    with open(log_path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("RESTART_SPREAD"):
                match = SPREAD_LINE.match(line)
                if not match:
                    misses.append(f"unreadable line: {line}")
                else:
                    summary = match.groups()
            elif line.startswith("RESTART"):
                match = START_LINE.match(line)
                if not match:
                    misses.append(f"unreadable line: {line}")
                    continue
                index, seed, set_number, rbd = (int(value) for value in match.groups()[:4])
                starts.append({
                    "index": index, "seed": seed, "set": set_number, "rbd": rbd,
                    "skew": numbers(match.group(5)), "phase": numbers(match.group(6)),
                    "pin": numbers(match.group(7)), "release": [int(value) for value in match.group(8).split(",")],
                })
            elif line.startswith("BENCH FAIL") or line.startswith("%Error"):
                failed = True
                misses.append(f"the run failed: {line}")
            elif line == "BENCH PASS":
                passed = True

    if not passed and not failed:
        misses.append("the run did not finish (no BENCH PASS)")
    if summary is None:
        misses.append("no RESTART_SPREAD line")
    if not starts:
        misses.append("no RESTART lines")

    # Sets, spreads and bounds
    sets = {}
    indices = [start["index"] for start in starts]
    if indices != list(range(len(starts))):
        misses.append(f"the starts read are not numbered 0 to {len(starts) - 1}")
    for start in starts:
        sets.setdefault(start["set"], []).append(start)
        late = [latency for latency in start["release"] if latency > RELEASE_BOUND]
        if late:
            misses.append(f"start {start['index']}: release to output {max(late)} cycles, above {RELEASE_BOUND}")
    spread = 0.0
    set_spread = {}
    for number, members in sets.items():
        if len(members) < 2:
            misses.append(f"set {number} has {len(members)} start, so nothing repeats")
        widest = max(max(start["pin"][k] for start in members) - min(start["pin"][k] for start in members)
                     for k in range(LANES))
        set_spread[number] = widest
        spread = max(spread, widest)
    seed = starts[0]["seed"] if starts else None
    if summary is not None:
        seed_text, count, set_count, bench_spread, bench_bound = summary
        if int(count) != len(starts) or int(set_count) != len(sets):
            misses.append(f"{len(starts)} starts in {len(sets)} sets read, the run reports {count} in {set_count}")
        if abs(float(bench_spread) - spread) > 0.0015:
            misses.append(f"the run reports a spread of {bench_spread}, the lines give {spread:.3f}")
        if float(bench_bound) > SPREAD_BOUND:
            misses.append(f"the run checks a bound of {bench_bound} cycles, above {SPREAD_BOUND}")
        seed = int(seed_text)
        if any(start["seed"] != seed for start in starts):
            misses.append(f"the RESTART lines do not all give seed {seed}")
    if starts and spread > SPREAD_BOUND:
        misses.append(f"spread {spread:.3f} core cycles, above {SPREAD_BOUND:.3f}")

    # Table
    title = f"Latency over link restarts, {source}"
    with open(out_path, "w") as handle:
        handle.write(HEADER.format(source=source, underline="=" * len(title), seed=seed if seed is not None else "unknown",
                                   starts=len(starts), sets=len(sets), release_bound=RELEASE_BOUND,
                                   command="\n".join("  " + line for line in command.splitlines())))
        for start in starts:
            members = sets[start["set"]]
            last = start is members[-1]
            cells = [
                str(start["index"]), str(start["set"]), str(start["rbd"]),
                " / ".join(f"{value:.3f}" for value in start["skew"]),
                " / ".join(f"{value:.2f}" for value in start["phase"]),
                " / ".join(f"{value:.3f}" for value in start["pin"]),
                " / ".join(str(value) for value in start["release"]),
                f"{set_spread[start['set']]:.3f}" if last else "",
            ]
            handle.write(f"   * - {cells[0]}\n")
            for cell in cells[1:]:
                handle.write(f"     - {cell}\n" if cell else "     -\n")
        handle.write(f"\nThe largest spread is {spread:.3f} core cycles against a bound of {SPREAD_BOUND:.3f}.")
        if misses:
            handle.write(" The run missed:\n\n")
            for miss in misses:
                handle.write(f"* {miss}\n")
        else:
            handle.write(" The run passed.\n")

    for miss in misses:
        print(f"MISS  {source}: {miss}")
    if not misses:
        print(f"ok    {source}: seed {seed}, {len(starts)} starts in {len(sets)} sets, "
              f"spread {spread:.3f} core cycles (bound {SPREAD_BOUND:.3f})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
