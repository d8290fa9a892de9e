# Seaway-PIMC

Seaway-PIMC is the four-branch passive intermodulation (PIM) canceller of a
4T4R FDD radio unit. Each branch takes the TX reference of its antenna,
models the PIM that the transmitter leaves in the receive band, and
subtracts that estimate from the received sample before it goes to the CPRI
framer. The block is built in IHP SG13G2 at a 138.24 MHz core clock, as the
hardened branch `pimc_branch` placed four times inside the hardened top
`pimc_top`, with twelve SRAM macros in all. RTL is SystemVerilog; the flow is
our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Routed layout of run M1 of 34f4625, cells coloured by unit: four branch strips with their SRAMs along the north edge of each, the top's column to the east, the PLL keep-out at the north-east corner](doc/images/pimc_units.png)

## Status

Release 1.1 (commit 720ea3c) is the block's signed-off release. In its
release run, one `make signoff RECORD=1` from a clean checkout with an
empty build folder at 8 threads, both levels read SIGNOFF PASS and every
one of the project's own checks passed; `signoff run --release` passed at
both levels, and `make handoff` wrote the views (run record "Release 1.1:
clock edges at the branch pins, antenna margin, one-piece sign-off").
Release 1.1 stays buildable from its commit.

The power work after it (release 1.2's run at 405de77, then the clock-gate
balance and the top's ECO order of 5c4114c to 6736a00, run records
"Release 1.2: clock gating at the sample cadence, trees sized for their
load, a hand-off that stands alone" and "Clock balance and ECO order:
trial runs after release 1.2's run") brought the branch from 50.8 to about
42 mW and is not released. It is deferred while four faults at the ports
are mended.

Those four faults of d110182 are mended at their causes, each with a bench
test that fails on the commit before its mend and passes on it (run record
"Port faults: scrambling change, branch write at a core reset, output hold,
full buffer"): a change of `LINK_CTRL.scramble` now counts as a new
alignment and holds the release until the lane shows the new setting
(a9852a7); the elastic buffer stores nothing at a full buffer (97559e1); a
branch write caught by a core reset ends with OKAY exactly when its SRAM
took it (3f04508, with `mem_ack` straight from its registers in 6978420);
rxout data loads only with the valid beside it (fec4a3a). The bench
(34ea623) has twelve runs; since c178f0d its `reset_sweep` run also cuts
a branch read with a cfg reset at every cfg cycle of the read, which fails
on a read channel whose queued read outlives a cfg reset (run record
"Bench: a branch read cut by a cfg reset"). The specifications state the mended behaviour
and settle fifteen open cases (1b52270). Commit ca7a4fa takes back a flow
change (eeb9617) whose run did not finish, so the tree at ca7a4fa is that
of 6978420. The RTL has been frozen since b7947c8: an RTL change needs a
reason from a report, a review or a failing test, and each mend gives its
failing test, and 6978420 its sign-off report.

A fifth fault, in the register unit's bridge to the branches' memory ports,
is mended at 34f4625 with the test of 2ebc6cc (run record "Bridge: a cfg
reset at the end of a core reset"). The bridge's core side cleared under
both resets on its own copy of the core reset, which ends one core cycle
after the cfg side's, so a cfg reset starting in that cycle cleared one
half alone and left a request pending that no access had issued: after
both resets a branch word took the data of a write that had ended with
SLVERR. Both halves now clear on the same two cfg registers. `reset_sweep`
now also starts a cfg reset at each core cycle from 8 before to 8 after
the core reset's end, with a branch write in flight and with a top
register write after a branch write; it fails at seeds 1 to 12 on the
commit before the mend and passes on it.

The figures below for the current design come from run M1 of that record:
a clean clone of 34f4625 with an empty build folder, `make signoff
RECORD=1` at 8 threads in one piece, which ended with 12 steps passed and
none failed in 146 minutes. `pimc_branch` read SIGNOFF OPEN, 28 checks
passed, with only its power goal open (42.657 mW against 40.0); its RTL
and flow are unchanged, and its final netlist is that of the runs of
6978420 and c178f0d. `pimc_top` read SIGNOFF OPEN, 28 checks passed, with
its power goal (181.344 mW against 175) and the branch's verdict open.
Both levels met setup, hold, clocks, DRC, LVS, IR drop and electrical
limits, and the bench passed all twelve runs on the RTL and on both
levels' synthesized and final netlists. Every one of the project's own
checks passed: flat timing (core skew 0.680 ns at slow against 0.8), scan
shift, the four-state reset, the restart tables, the floorplan, TopMetal2
spacing and the strict antenna reading. The ECO passes are stages of the
flow (`flow/eco.tcl`, run by `make`) and need no patch of their own, so
nothing of the earlier layouts is kept outside the build. The column of
6978420 gives run C2 of the run record "Port faults: scrambling change,
branch write at a core reset, output hold, full buffer", whose figures a
clean-checkout run of c178f0d gave again (run R1 of the record "Bench: a
branch read cut by a cfg reset"). CI (`.ci/run` with an empty HOME) passed
in a clean clone of 6b5f850 (the records on top of 34f4625): 7 passed, 0
failed, in 22 minutes.

| Target | Bound | Release 1.1, 720ea3c | Run of 6978420 | Run M1 of 34f4625 | Source |
|---|---|---|---|---|---|
| Verdict, branch | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 | OPEN, 28 passed, only the power goal open (`make signoff RECORD=1`) | OPEN, 28 passed, only the power goal open; final netlist that of 6978420 | sign-off `pimc_branch` |
| Verdict, top | SIGNOFF PASS | PASS, 30 checks; `--release` PASS, 31 | OPEN, 28 passed; open: the power goal and the branch's verdict (levels) | OPEN, 28 passed; open: the power goal and the branch's verdict (levels) | sign-off `pimc_top` |
| Power on the workload, branch (goal in `signoff/pimc_branch.toml`) | at most 40.0 mW | 50.793 mW | 42.657 mW (sequential 18.11, clock 9.31, combinational 14.27, SRAMs 0.97) | 42.657 mW (the same) | sign-off `pimc_branch`, `make power-report` |
| Power on the workload, whole block (goal in `signoff/pimc_top.toml`) | at most 175 mW | 219.653 mW (top's own 16.481) | 181.772 mW (top's own 11.144) | 181.344 mW (top's own 10.716) | sign-off `pimc_top`, `make power-report` |
| Die area, top (locked goal) | at most 7,845,400 um2, 3:2 | 3430.56 x 2286.90 um, 7,845,348 um2 | the same | the same | sign-off `pimc_top` |
| Die area, branch (locked goal) | at most 1,516,100 um2 | 2804.64 x 540.54 um, 1,516,020 um2 | the same | the same | sign-off `pimc_branch` |
| Core clock, setup at slow with OCV, branch | 7.2338 ns, slack >= 0 | +0.196 ns | +0.073 ns | +0.073 ns | sign-off `pimc_branch` |
| Core clock, setup at slow with OCV, top | 7.2338 ns, slack >= 0 | +0.126 ns | +0.017 ns | +0.044 ns | sign-off `pimc_top` |
| Hold, every mode and corner, branch | slack >= 0 | +0.046 ns (fast) | +0.028 ns (fast) | +0.028 ns (fast) | sign-off `pimc_branch` |
| Hold, every mode and corner, top | slack >= 0 | +0.055 ns func, +0.116 ns shift (fast) | +0.053 ns func, +0.080 ns shift (fast) | +0.030 ns func (fast), +0.068 ns shift (slow) | sign-off `pimc_top` |
| Port register skew, top, core_clk | 0.5 ns | 0.184 ns | 0.171 ns | 0.193 ns | sign-off `pimc_top` |
| Electrical limits, both levels | the kit's | no pin over | no pin over | no pin over | sign-off runs |
| Flat timing across both levels | slack >= 0 | setup +0.130 ns slow; hold +0.046 ns fast | setup +0.017 ns slow; hold +0.028 ns fast | setup +0.044 ns slow; hold +0.013 ns fast | `scripts/flat_timing` |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | 3.612 and 1.575 ns; skew 0.507 and 0.249 ns (slow, fast) | 4.352 and 1.881 ns; skew 0.592 and 0.316 ns | 4.292 and 1.846 ns; skew 0.680 and 0.356 ns | `scripts/flat_timing` |
| Lane clock insertion and skew, flat | 4.6 ns, 0.5 ns | 1.29 to 1.87 ns slow; skew at most 0.113 ns | 1.27 to 1.92 ns slow; skew at most 0.396 ns | 1.23 to 1.84 ns slow; skew at most 0.396 ns | `scripts/flat_timing` |
| Branch tree's share of the core insertion | 2.3 ns | 2.004 ns mean register arrival at slow | 2.289 ns | 2.289 ns | sign-off `pimc_branch` |
| Gray pointer buses, each of 8 at slow and fast | spread 1.5 ns, bit 5.0 ns | worst spread 0.155 ns, worst bit 0.526 ns | worst spread 0.126 ns, worst bit 0.485 ns | worst spread 0.126 ns, worst bit 0.485 ns | `scripts/flat_timing` |
| Static IR drop, branch and top | 1.5% each | 0.051% and 0.100% | 0.041% and 0.072% | 0.041% and 0.064% | sign-off runs |
| DRC, both levels (main and extra rules) | no marker | 0 | 0 | 0 | sign-off runs |
| LVS | every pin on its net | both pass | both pass | both pass | sign-off runs |
| Antennas, kit's deck read strictly on the chip's GDS | no marker | no marker | no marker | no marker | `scripts/antenna_strict` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | widest 4.000 um, does not apply | the same | the same | `scripts/tm2_spacing.py` |
| Sample interval | at most 4 cycles | 4 | 4 | 4 | bench `workload`, sign-off runs |
| Release to corrected output | at most 6 cycles | 5 | 5 | 5 | bench `workload`, sign-off runs |
| Latency spread over link restarts | at most 1 cycle | 0.100 cycles over 18 starts in 9 sets | the same | the same | bench `restarts`, sign-off runs |
| The same, per restart, RTL and final netlists | at most 1 cycle; release to output at most 6 | PASS at seed 2, spread 0.100, release to output 5 | PASS at seed 2, spread 0.100 on RTL and netlists | PASS at seed 2, spread 0.100 on RTL and netlists | `scripts/restarts` |
| Partition utilization at the start | 52% | 52.0%; 58.5% routed | 51.5%; 57.3% routed | 51.5%; 57.3% routed | floorplan check |
| Outline, keep-out, channels | 3:2, 450 um keep-out, 30 um | all met, channels 26.46 um | all met | all met | floorplan check |
| Branch size | about 18,000 cells (plan estimate) | 33,131 synthesized at K = 3, 40,641 placed | 31,960 synthesized, 39,509 placed | the same | sign-off `pimc_branch` |
| Whole block size | about 83,000 cells (plan estimate) | 181,162 placed | 176,565 placed (4 x 39,509 + 18,529) | 176,476 placed (4 x 39,509 + 18,440) | sign-off `pimc_top` |
| Scan shift through all 28 chains | passes | PASS, 122 items | PASS, 122 items | PASS, 122 items | `scripts/scan_shift` |
| Control outputs known after the minimum resets, four-state | passes | PASS, 176 items | PASS, 176 items | PASS, 176 items | `scripts/reset_x` |
| Bench on the RTL and on the synthesized and final netlists of both levels | every run passes | ten runs pass | twelve runs pass; RTL simulation 23.5 s; the bench of c178f0d passes the same in run R1 (14.951 s) | twelve runs pass, with the cfg reset across the core reset's end; RTL simulation 18.5 s | sign-off bench and gatesim |
| Coverage and mutants, branch and top | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | at or over the bars | branch 99.7% and 99.3%, 26 of 30 and 18 of 20; top 98.6% and 97.8%, 29 of 30 and 14 of 20 | branch 99.7% and 99.3%, 26 of 30 and 18 of 20; top 98.6% and 97.8%, 29 of 30 and 14 of 20 | sign-off coverage and mutants |
| Hand-off checks (`make handoff`) | pass | none then | not run | not run | `scripts/handoff.sh` |

The branch size estimate left out the multipliers' pipeline registers and
the canceller's queue, and is corrected in the design specification (Size).

What is closed: the specification, interface and design review; the
reference model; the RTL of every unit at K = 3, with the four port faults
of d110182 mended, each with a test that failed before its mend; a bench
test of a branch read cut by a cfg reset at every cfg cycle; the bridge's
two halves clearing together through any overlap of the cfg and core
resets (34f4625), with its test; the
bench, twelve runs, passing on the RTL and on the synthesized and final
netlists of both levels; coverage and mutants at both levels at or over
their bars; release 1.1, signed off with `--release`, and its views; the
power breakdown by unit and kind (`make power-report`); clock gates at the
sample cadence; the core reset copied at each top unit; the ECO timing on
an extraction of the netlist that it repairs; standalone hand-off SDCs and
the four hand-off checks. In run M1 of 34f4625: timing, clocks, DRC, LVS
and IR drop at both levels, and every own check, flat timing's core skew
among them.

What is open at 34f4625: the branch's power goal (42.657 mW against 40.0)
and the block's (181.344 mW against 175), deferred with the rest of the
power work; each stands in `signoff/pending` with its cause, and the
branch's open goal keeps the top's level check open. Not run on 34f4625
(nor on 6978420 or c178f0d): `signoff run --release`, `make handoff` and
`make power-report`. The
balance change kept off the tree builder's delay chains (eeb9617, taken
back in ca7a4fa) was not judged, since its run stopped in the top's
shift-mode ECO: the detailed router ran one guide-tiles worker for over an
hour, at 14 GB, after the antenna pass's 47 diodes, and the flow has no
time-out for that. The weaknesses of release 1.1's record that still
stand: the flow's fanout repair counts antenna diodes as loads, which the
sign-off's electrical check does not; the top's ECO still loses about 0.1
ns from its estimate to the routed wires, so it repairs setup to a 0.15 ns
margin, and the top's setup slack is only +0.044 ns in run M1, with flat
hold at fast +0.013 ns; a functional ECO pass after the shift pass repairs
without buffering where a stale global route stops the buffering
(RSZ-0074, twice in run M1's last pass); the restart
run's netlist simulation has no SDF. The bench's `lms` test fails at seed
23 (not a seed of the bench's runs), on this RTL and on d110182's alike,
for want of a directed capture at 180 degrees of NCO phase. With the reset
of the register unit's `write_queued` removed, every bench run still
passes: the write sweep of `reset_sweep` lets its cfg reset pin fall
anywhere in a cfg cycle, so two of its offsets can reach the registers at
one edge, and at the bench's seed 4 (and seed 10) the one cycle in which
the write is queued is missed; the four-state reset check, which CI does
not run, fails on that fault (run record "Bench: a branch read cut by a
cfg reset"). The sweep of a cfg reset across the core reset's end sees a
request that reaches a branch without an access only by a word it
changes; a stray read leaves no trace at the ports (run record "Bridge: a
cfg reset at the end of a core reset").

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
removed and on the record; flat-timing, on core skew) in about 50
minutes. In the run of 6978420, both levels read SIGNOFF OPEN on the power
goals alone, and `make signoff RECORD=1` ended with 12 steps passed and
none failed in 89 minutes (from the branch's sign-off on; the builds were
partly made before). In run R1 of c178f0d, from a clean checkout, both
levels read SIGNOFF OPEN on the power goals alone, and `make signoff
RECORD=1` ended with 12 steps passed and none failed in 99 minutes. In
run M1 of 34f4625, from a clean checkout, both levels read SIGNOFF OPEN on
the power goals alone (28 checks passed each), and `make signoff RECORD=1`
ended with 12 steps passed and none failed in 146 minutes.
`make power-report` then splits each level's power by
unit and kind into `build/reports/`.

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
