# Seaway-PIMC

Seaway-PIMC is the four-branch passive intermodulation (PIM) canceller of a
4T4R FDD radio unit. Each branch takes the TX reference of its antenna,
models the PIM that the transmitter leaves in the receive band, and
subtracts that estimate from the received sample before it goes to the CPRI
framer. The block is built in IHP SG13G2 at a 138.24 MHz core clock, as the
hardened branch `pimc_branch` placed four times inside the hardened top
`pimc_top`, with twelve SRAM macros in all. RTL is SystemVerilog; the flow is
our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Routed layout of trial T5 (flow of 6736a00), cells coloured by unit: four branch strips with their SRAMs along the north edge of each, the top's column to the east, the PLL keep-out at the north-east corner](doc/images/pimc_units.png)

## Status

Release 1.1 (commit 720ea3c) is the block's signed-off release. In its
release run, one `make signoff RECORD=1` from a clean checkout with an
empty build folder at 8 threads, both levels read SIGNOFF PASS and every
one of the project's own checks passed; `signoff run --release` passed at
both levels, and `make handoff` wrote the views (run record "Release 1.1:
clock edges at the branch pins, antenna margin, one-piece sign-off").
Release 1.1 stays buildable from its commit.

The power work after it was run as release 1.2 at commit 405de77, in the
same way, and is not signed off (run record "Release 1.2: clock gating at
the sample cadence, trees sized for their load, a hand-off that stands
alone"): the top failed setup (-1.796 ns) and port register skew, flat
timing read a core skew of 1.398 ns, the strict antenna reading marked
four gates, and both power goals were missed.

Commits 5c4114c to 6736a00 address those at their causes: clock gates
balanced against the ungated registers after the tree, the branches'
clock pins aligned to the top's registers from a mean latency that the
branch's view stage writes, the top's ECO order (shift pass at 0.1 ns, two
functional passes, a last shift pass; rebuffer series taken out), a diode
per gate on nets that a branch drives, and branch views at the clock edge
that the top delivers. Their trial runs are in the run record "Clock
balance and ECO order: trial runs after release 1.2's run". The main
branch's design is that of trial T5, whose flow, constraints and RTL are
those of 6736a00 and which starts from the release run's branch placement
(the stages before the tree are unchanged since 405de77). `make signoff`
(without RECORD) on T5's build read: `pimc_branch` SIGNOFF OPEN, 29
checks passed, only its power goal open (42.181 mW against 40.0);
`pimc_top` setup +0.111 ns and port skew 0.175 ns, both met, with its
power goal (179.778 mW against 175) and the branch's verdict open, and
failing only on two `signoff/pending` rows that no longer fail (removed
since) and on the record, whose figures are still those of 405de77. Flat
timing met setup and hold at both corners but read a core skew of 0.901
ns at slow against 0.8: the branch's SRAM clocks come last, at the end of
the tree builder's delay chains, which the moved gates loaded further.
The kit's antenna deck read strictly found no marker on T5's chip GDS,
and scan shift, the four-state reset, the restart tables, the floorplan
and TopMetal2 checks passed. No release run has been made of these commits; `runs/signoff.csv`
still holds the figures of 405de77's run. CI (`.ci/run` with an empty
HOME) passed in a clean clone of 71e63b9 (7 passed, 0 failed, in 13 min
17 s). The RTL is frozen
at commit b7947c8: from there on an RTL change needs a reason from a
report, a review or a failing test, and the power work's changes give
theirs.

| Target | Bound | Release 1.1, 720ea3c | Run of 405de77 | Trial T5 (6736a00) | Source |
|---|---|---|---|---|---|
| Verdict, branch | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 | OPEN, 28 passed, power goal open; `--release` FAIL, 29 passed, only the power goal | OPEN, 29 passed, power goal open (`make signoff` without record) | sign-off `pimc_branch` |
| Verdict, top | SIGNOFF PASS | PASS, 30 checks; `--release` PASS, 31 | FAIL on slack and clocks, power goal open; `--release` FAIL, 27 passed (slack, clocks, goals, levels) | FAIL only on two pending rows that no longer fail and on the record; power goal and levels open | sign-off `pimc_top` |
| Power on the workload, branch (goal in `signoff/pimc_branch.toml`) | at most 40.0 mW | 50.793 mW | 41.891 mW (flip-flops 18.07, clock tree 8.08, clock gates 0.46, logic 14.31, SRAMs 0.97) | 42.181 mW (clock tree and gates 8.84, flip-flops 18.07, logic 14.30, SRAMs 0.97) | sign-off `pimc_branch`, `make power-report` |
| Power on the workload, whole block (goal in `signoff/pimc_top.toml`) | at most 175 mW | 219.653 mW (top's own 16.481) | 178.707 mW (top's own 11.142) | 179.778 mW (top's own 11.055) | sign-off `pimc_top`, `make power-report` |
| Die area, top (locked goal) | at most 7,845,400 um2, 3:2 | 3430.56 x 2286.90 um, 7,845,348 um2 | the same | the same | sign-off `pimc_top` |
| Die area, branch (locked goal) | at most 1,516,100 um2 | 2804.64 x 540.54 um, 1,516,020 um2 | the same | the same | sign-off `pimc_branch` |
| Core clock, setup at slow with OCV, branch | 7.2338 ns, slack >= 0 | +0.196 ns | +0.167 ns | +0.146 ns | sign-off `pimc_branch` |
| Core clock, setup at slow with OCV, top | 7.2338 ns, slack >= 0 | +0.126 ns | -1.796 ns | +0.111 ns | sign-off `pimc_top` |
| Hold, every mode and corner, branch | slack >= 0 | +0.046 ns (fast) | +0.030 ns (fast) | +0.023 ns (fast) | sign-off `pimc_branch` |
| Hold, every mode and corner, top | slack >= 0 | +0.055 ns func, +0.116 ns shift (fast) | +0.089 ns func, +0.149 ns shift (fast) | +0.040 ns func, +0.082 ns shift (fast) | sign-off `pimc_top` |
| Port register skew, top, core_clk | 0.5 ns | 0.184 ns | 0.704 ns | 0.175 ns | sign-off `pimc_top` |
| Electrical limits, both levels | the kit's | no pin over | no pin over | no pin over | sign-off runs |
| Flat timing across both levels | slack >= 0 | setup +0.130 ns slow; hold +0.046 ns fast | setup -1.796 ns slow (three clock pairs miss); hold +0.033 ns fast | setup +0.111 ns slow; hold +0.027 ns fast | `scripts/flat_timing` |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | 3.612 and 1.575 ns; skew 0.507 and 0.249 ns (slow, fast) | 4.436 and 1.925 ns; skew 1.398 and 0.643 ns | 4.607 and 1.906 ns; skew 0.901 and 0.329 ns | `scripts/flat_timing` |
| Lane clock insertion and skew, flat | 4.6 ns, 0.5 ns | 1.29 to 1.87 ns slow; skew at most 0.113 ns | 1.34 to 1.94 ns slow; skew at most 0.187 ns | 1.36 to 1.84 ns slow; skew at most 0.275 ns | `scripts/flat_timing` |
| Branch tree's share of the core insertion | 2.3 ns | 2.004 ns mean register arrival at slow | 2.181 ns | 2.183 ns | sign-off `pimc_branch` |
| Gray pointer buses, each of 8 at slow and fast | spread 1.5 ns, bit 5.0 ns | worst spread 0.155 ns, worst bit 0.526 ns | worst spread 0.131 ns, worst bit 0.506 ns | worst spread 0.169 ns, worst bit 0.544 ns | `scripts/flat_timing` |
| Static IR drop, branch and top | 1.5% each | 0.051% and 0.100% | 0.043% and 0.077% | 0.044% and 0.085% | sign-off runs |
| DRC, both levels (main and extra rules) | no marker | 0 | 0 | 0 | sign-off runs |
| LVS | every pin on its net | both pass | both pass | both pass | sign-off runs |
| Antennas, kit's deck read strictly on the chip's GDS | no marker | no marker | 40 markers at four gates, up to 613.4 | no marker | `scripts/antenna_strict` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | widest 4.000 um, does not apply | the same | the same | `scripts/tm2_spacing.py` |
| Sample interval | at most 4 cycles | 4 | 4 | 4 | bench `workload`, sign-off runs |
| Release to corrected output | at most 6 cycles | 5 | 5 | 5 | bench `workload`, sign-off runs |
| Latency spread over link restarts | at most 1 cycle | 0.100 cycles over 18 starts in 9 sets | the same | the same | bench `restarts`, sign-off runs |
| The same, per restart, RTL and final netlists | at most 1 cycle; release to output at most 6 | PASS at seed 2, spread 0.100, release to output 5 | PASS, tables row for row those of release 1.1 | PASS at seed 2, spread 0.100 on RTL and netlists | `scripts/restarts` |
| Partition utilization at the start | 52% | 52.0%; 58.5% routed | 51.6%; 57.3% routed | 57.5% routed | floorplan check |
| Outline, keep-out, channels | 3:2, 450 um keep-out, 30 um | all met, channels 26.46 um | all met | all met | floorplan check |
| Branch size | about 18,000 cells (plan estimate) | 33,131 synthesized at K = 3, 40,641 placed | 32,173 synthesized, 39,515 placed | 32,173 synthesized, 39,799 placed | sign-off `pimc_branch` |
| Whole block size | about 83,000 cells (plan estimate) | 181,162 placed | 179,009 placed (4 x 39,515 + 20,949) | 177,471 placed (4 x 39,799 + 18,275) | sign-off `pimc_top` |
| Scan shift through all 28 chains | passes | PASS, 122 items | PASS, 122 items | PASS, 122 items | `scripts/scan_shift` |
| Control outputs known after the minimum resets, four-state | passes | PASS, 176 items | PASS, 176 items | PASS, 176 items | `scripts/reset_x` |
| Hand-off checks (`make handoff`) | pass | none then | standalone SDC within 1 ps of sign-off, top's model within 1 ps of its netlist, abstracts unchanged; FAIL on the branch clock pins' edge, up to 0.097 ns at slow against the views' 0.08 ns | not run | `scripts/handoff.sh` |

The branch size estimate left out the multipliers' pipeline registers and
the canceller's queue, and is corrected in the design specification (Size).

What is closed: the specification, interface and design review; the
reference model; the RTL of every unit at K = 3; the bench, all ten runs
passing on the RTL and on the synthesized and final netlists of both
levels; coverage and mutants (both levels at or over their bars); release
1.1, signed off with `--release`, and its views; the power breakdown of
both levels by unit and kind (`make power-report`); clock gates at the
sample cadence behind the `clock_gate` wrapper with their test enable on
`scan_en`; the SRAMs selected only when accessed; the core reset copied
at each top unit; the ECO timing on an extraction of the netlist that it
repairs; standalone hand-off SDCs and the four hand-off checks. In trial
T5 of 6736a00: the top's setup and port register skew, flat setup and
hold, and the strict antenna reading.

What is open, at 6736a00 (trial T5): the branch's power goal (42.181 mW
against 40.0) and the block's (179.778 mW against 175); flat timing's
core skew at slow (0.901 ns against 0.8; 0.757 ns in trial T3, whose
branch moved its late gates only to nodes within 0.08 ns of what they
needed). Each stands in `signoff/pending` with its cause. A release run
of these commits, `--release` and `make handoff` (its clock-pin check now
against views made at 0.11 ns at slow) have not been run. Next steps,
each measured in the run record: keep the moved gates off the tree
builder's delay chains and shorten a late SRAM's chain; size the clock
leaves to their load (about 1.0 mW in a routed trial of 405de77's branch,
and 0.80 mW in one of 6736a00's branch, trial T6, to 41.385 mW); gates on the enabled
registers with a synchronous reset and enables on rarely changing
registers (about 0.5 to 0.8 mW, estimated). The weaknesses of release
1.1's record that still stand: the flow's fanout repair counts antenna
diodes as loads, which the sign-off's electrical check does not; the
top's ECO still loses about 0.1 ns from its estimate to the routed wires,
so it repairs setup to a 0.15 ns margin; a functional ECO pass after the
shift pass repairs without buffering where a stale global route stops
the buffering (RSZ-0074, seen in three of four such passes); the restart
run's netlist simulation has no SDF.

## Releases

Release 1.1 is the block as it goes to chip integration, at commit
720ea3c. `make handoff` writes its views into `build/handoff/`: for each
level, the GDS, the abstract LEF with pins, obstructions, supply pins and
antenna values, Liberty and SPEF at the slow, typical and fast corners
(each Liberty made in a session of its own on its corner's extracted
wires, the branch's at the clock edge that the top's buffer at each of its
clock pins delivers), the netlist and one with supply pins for LVS, and the
SDC of each mode (`func`, `shift`), with a `MANIFEST` of every file, its
content, the commit and its SHA-256. The views are generated and not
committed. The integration notes give the pins, clocks, budgets, resets,
scan, power, keep-out and antenna values that the chip needs. The release
is signed off by the sign-off command at both levels, with its release
bars, and every own check passes.

Release 1.2 was to recover power at the same outline, pins and budgets,
and to hand off standalone SDCs with checks of every view. Its run at
405de77 brought the branch from 50.8 to 41.9 mW and the block from 219.7
to 178.7 mW, and its hand-off checks passed three of four (the branch
clock pins' edge at slow came out slower than the views'), but the top
failed setup and port skew, so no release 1.2 was made.

Release 1.0, at commit 082ff0f, was signed off by the sign-off command at
both levels but stayed open on two own checks: the strict antenna reading
(24 markers at three gates, up to 222.1 against 200) and flat timing
(setup -0.017 ns on one endpoint), both of which 1.1 closes (run record
"Release 1.0: fixed outline, antenna values in the abstracts, hand-off
views").

## Sign-off

`make signoff` builds both levels from a clean checkout to GDS and runs
`signoff run` on `signoff/pimc_branch.toml` beside the top's build, then on
`signoff/pimc_top.toml`, and then the project's own checks side by side:
the floorplan check on each final database, flat timing with clock
insertion, skew and the Gray buses across both levels, the scan shift
through every chain, the four-state reset simulation, the restart latency
table on the RTL and the final netlists, TopMetal2 spacing, and the
antenna check of the chip's GDS with the kit's deck read strictly. Each
step's output is in `build/steps/`. `make signoff RECORD=1` also renews
`runs/signoff.csv`. Only the sign-off command's SIGNOFF PASS counts as
signed off; the own checks cover what it does not judge (flat timing
across the hierarchy, scan chains, TM2.bR, the antennas of nets that cross
the branch edge, where a diode inside the branch may be joined only
through a higher metal). Both levels run the kit's main and extra DRC
rules. The top's DRC and LVS take each branch as a black box once the
branch's own run has passed them on the same GDS, so the branch is signed
off first.

Verdicts of the release run at commit 720ea3c: `pimc_branch` SIGNOFF
PASS, 29 checks passed; `pimc_top` SIGNOFF PASS, 30 checks passed;
both also pass with `--release`. `make signoff` ended with
12 steps passed and none failed (`build/steps/`), in 92 minutes. In the
run of 405de77, `pimc_branch` read SIGNOFF OPEN and `pimc_top` SIGNOFF
FAIL, and `make signoff` ended with 9 steps passed and 3 failed
(top-signoff, flat-timing, top-antenna-strict) in 143 minutes. On trial
T5's build of 6736a00 (both levels already built), `make signoff` ended
with 10 steps passed and 2 failed (top-signoff, on two pending rows since
removed and on the record; flat-timing, on core skew) in about 50 minutes. `make
power-report` then splits each level's power by unit and kind into
`build/reports/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/cases/` | test inputs generated by `tests/cases/generate.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys synthesis and one OpenROAD script a stage |
| `signoff/` | sign-off configurations and the specification's limits; a `pending` list when an item is open |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout with its
Python module, Verilator, Icarus Verilog, Python 3 with NumPy and pytest,
the IHP SG13G2 kit under
`$PDK_ROOT`, and the machine's sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command, which `.ci/run` calls) |
| `make branch`, `make top` | each level from synthesis to GDS and its views |
| `make branch-route`, `make top-route` | each level to its final database only |
| `make signoff` | both levels, both sign-off runs and the own checks; `RECORD=1` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels with their manifest and checks, in `build/handoff/` |
| `make power-report` | the power of each level by unit and kind of cell, from its sign-off run, in `build/reports/` |
| `make images`, `make routed-images` | the layout pictures in `doc/images/`, the unit picture among them |
| `make synth-sweep` | trial synthesis of the branch at K = 3 to 6 |
| `python3 -m pytest model` | the reference model's own checks |
| `python3 tests/cases/generate.py` | regenerate the test inputs |

The build folder is `build/`.
