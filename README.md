# Seaway-PIMC

Seaway-PIMC is the four-branch passive intermodulation (PIM) canceller of a
4T4R FDD radio unit. Each branch takes the TX reference of its antenna,
models the PIM that the transmitter leaves in the receive band, and
subtracts that estimate from the received sample before it goes to the CPRI
framer. The block is built in IHP SG13G2 at a 138.24 MHz core clock, as the
hardened branch `pimc_branch` placed four times inside the hardened top
`pimc_top`, with twelve SRAM macros in all. RTL is SystemVerilog; the flow is
our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Final layout, cells coloured by unit: four branch strips with their SRAMs along the north edge of each, the top's column to the east, the PLL keep-out at the north-east corner](doc/images/pimc_units.png)

## Status

Release 1.1 is commit 720ea3c. In its release run, one `make signoff
RECORD=1` from a clean checkout with an empty build folder at 8 threads,
both levels read SIGNOFF PASS and every one of the project's own checks
passed; `signoff run --release` passed at both levels, and `make handoff`
wrote the views. Nothing stands in `signoff/pending`. The RTL is frozen at
commit b7947c8: from there on an RTL change needs a reason from a report, a
review or a failing test.

The figures below come from that run (run record "Release 1.1: clock edges
at the branch pins, antenna margin, one-piece sign-off" under `runs/`,
figures in `runs/signoff.csv`); the records landed in the commits after
720ea3c. The layout figures are the sign-off command's own, on its fresh
extraction. CI (`.ci/run` with an empty HOME) passed in a clean clone of 720ea3c
(7 passed, 0 failed, in 11 min 26 s).

| Target | Bound | Measured | Run |
|---|---|---|---|
| Verdict, branch | SIGNOFF PASS | PASS, 29 checks passed; `--release` PASS, 30 checks | sign-off `pimc_branch` |
| Verdict, top | SIGNOFF PASS | PASS, 30 checks passed (`levels` included); `--release` PASS, 31 checks | sign-off `pimc_top` |
| Die area, top (locked goal) | at most 7,845,400 um2, 3:2 | 3430.56 x 2286.90 um, 7,845,348 um2, 1.500 | sign-off `pimc_top` |
| Die area, branch (locked goal) | at most 1,516,100 um2 | 2804.64 x 540.54 um, 1,516,020 um2 | sign-off `pimc_branch` |
| Core clock, setup at slow with OCV, branch | 7.2338 ns, slack >= 0 | +0.196 ns | sign-off `pimc_branch` |
| Core clock, setup at slow with OCV, top | 7.2338 ns, slack >= 0 | +0.126 ns | sign-off `pimc_top` |
| Hold, every mode and corner, branch | slack >= 0 | +0.046 ns (func and shift, fast) | sign-off `pimc_branch` |
| Hold, every mode and corner, top | slack >= 0 | +0.055 ns (func, fast); shift +0.116 ns at fast | sign-off `pimc_top` |
| Electrical limits, both levels | the kit's | no pin over | sign-off runs |
| Flat timing across both levels | slack >= 0 | setup +0.130 ns at slow (release 1.0: -0.017 ns), +2.551 ns at fast; hold +0.198 ns at slow, +0.046 ns at fast (func and shift) | `scripts/flat_timing` |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | insertion 3.612 ns slow, 1.575 ns fast; skew 0.507 ns slow, 0.249 ns fast | `scripts/flat_timing` |
| Lane clock insertion and skew, flat | 4.6 ns, 0.5 ns | insertion 1.29 to 1.87 ns slow; skew at most 0.113 ns | `scripts/flat_timing` |
| Branch tree's share of the core insertion | 2.3 ns | 2.004 ns mean register arrival at slow | sign-off `pimc_branch` |
| Gray pointer buses, spread and worst bit delay, each of 8 buses at slow and fast | 1.5 ns, 5.0 ns | worst spread 0.155 ns slow, 0.064 ns fast; worst bit delay 0.526 ns slow, 0.219 ns fast (every bus met, table in the run record) | `scripts/flat_timing` |
| Static IR drop, branch | 1.5% | 0.051% (0.61 mV) | sign-off `pimc_branch` |
| Static IR drop, top | 1.5% | 0.100% (1.20 mV) | sign-off `pimc_top` |
| DRC, branch (main and extra rules) | no marker | 0 | sign-off `pimc_branch` |
| DRC, top (main and extra rules) | no marker | 0, the branches taken as signed black boxes | sign-off `pimc_top` |
| LVS | every pin on its net | branch passes; top passes | sign-off runs |
| Antennas, kit's deck read strictly on the chip's GDS | no marker | PASS, no marker (release 1.0: 24 markers at three gates, up to 222.1) | `scripts/antenna_strict` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 4.000 um, rule does not apply | `scripts/tm2_spacing.py` |
| Sample interval | at most 4 cycles | 4 | bench `workload`, sign-off runs |
| Release to corrected output | at most 6 cycles | 5 | bench `workload`, sign-off runs |
| Latency spread over link restarts of the same delays | at most 1 cycle | 0.100 cycles over 18 starts in 9 sets (phases over a whole lane period, skews 0 to 6 words) | bench `restarts`, sign-off runs |
| The same, per restart, RTL and final netlists | at most 1 cycle; release to output at most 6 | PASS at seed 2: spread 0.100 cycles on the RTL and on the netlists, the two tables the same; release to output 5 cycles at every start | `scripts/restarts` |
| Partition utilization at the start | 52% | 52.0% of synthesized cells and macros; 58.5% routed | floorplan check |
| Outline | 3:2 with a 450 um keep-out | keep-out clear, free in the top's abstract | floorplan check |
| Channels between partitions | at most 30 um | 26.46 um, no cell in them | floorplan check |
| Branch size | about 18,000 cells (plan estimate) | 33,131 synthesized at K = 3, 40,641 placed; the estimate left out the multipliers' pipeline registers and the canceller's queue, and is corrected in the design specification (Size) | sign-off `pimc_branch` |
| Whole block size | about 83,000 cells (plan estimate) | 145,105 synthesized over both levels (4 x 33,054 + 12,889, without buffers and ties), 181,162 placed | sign-off `pimc_top` |
| Power, workload | reported | branch 50.8 mW, whole block 219.7 mW | sign-off runs |
| Scan shift through all 28 chains, every reset synchronizer flop toggled | passes | PASS, 28 chains, 122 items, no miss | `scripts/scan_shift` |
| Control outputs known after the minimum resets, four-state | passes | PASS, RTL and final netlists, 176 items, no miss | `scripts/reset_x` |

What is closed: the specification, interface and design review; the
reference model; the RTL of every unit at K = 3, frozen; the bench, all ten
runs passing on the RTL and on the synthesized and final netlists of both
levels; coverage (top 98.4% of lines, 98.1% of branches; branch 99.6% and
99.2%) and mutants (both levels at or over their bars); both
levels signed off with `--release`, routed to GDS with no DRC or LVS fault,
in a fixed outline within the locked die areas; the views of both levels
from their routed layout, timed on their extracted wires at the clock edge
that the top delivers, with antenna values in the abstracts, and the
hand-off views with their manifest; flat timing, clock insertion and skew,
the Gray buses and the restart latency across both levels; the kit's
antenna deck read strictly on the chip's GDS; the corrected size estimate,
derived in the design specification.

What is open: nothing that a check of this project or the sign-off
command judges. The weaknesses that the release run's record lists stand:
the flow's fanout repair counts antenna diodes as loads, which the
sign-off's electrical check does not, and an ECO pass can come out worse
than it started on its own extraction, so the top's ECO repairs setup to
a 0.15 ns margin; the restart run's netlist simulation has no SDF; the
top's own views are checked by no run of this project.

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
12 steps passed and none failed (`build/steps/`), in 92 minutes.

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
| `make handoff` | the hand-off views of both levels with their manifest, in `build/handoff/` |
| `make images`, `make routed-images` | the layout pictures in `doc/images/`, the unit picture among them |
| `make synth-sweep` | trial synthesis of the branch at K = 3 to 6 |
| `python3 -m pytest model` | the reference model's own checks |
| `python3 tests/cases/generate.py` | regenerate the test inputs |

The build folder is `build/`.
