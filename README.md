# Seaway-PIMC

Seaway-PIMC is the four-branch passive intermodulation (PIM) canceller of a
4T4R FDD radio unit. Each branch takes the TX reference of its antenna,
models the PIM that the transmitter leaves in the receive band, and
subtracts that estimate from the received sample before it goes to the CPRI
framer. The block is built in IHP SG13G2 at a 138.24 MHz core clock, as the
hardened branch `pimc_branch` placed four times inside the hardened top
`pimc_top`, with twelve SRAM macros in all. RTL is SystemVerilog; the flow is
our own Yosys and OpenROAD Tcl, one script a stage, driven by make.

![Routed branch: SRAMs along the north edge, logic below](doc/images/pimc_branch_routed.png)

![Routed top: four branch strips, the east column, the PLL keep-out at the north-east corner](doc/images/pimc_top_routed.png)

## Status

The branch is signed off; the top is not. `make signoff RECORD=1` ran in
one piece from a clean checkout of commit ee8a745: both levels from
synthesis to GDS, the sign-off command on each, then the project's own
checks. Its figures are recorded in `runs/2026-12-25-second-pass.rst` and
`runs/signoff.csv`. The RTL is frozen at commit b7947c8: from there on an
RTL change needs a reason from a report, a review or a failing test.

Figures come from that run (sign-off runs with `--record`, own checks on
the sign-off's netlists and SPEFs) unless another run is named. The layout
figures are the sign-off command's own, on its fresh extraction.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Verdict, branch | SIGNOFF PASS | PASS, 29 checks passed | sign-off `pimc_branch` |
| Verdict, top | SIGNOFF PASS | FAIL: `slack` and `electrical` (now listed in `signoff/pending`, so that the next run reads OPEN); `levels` passes | sign-off `pimc_top` |
| Core clock, setup at slow with OCV, branch | 7.2338 ns, slack >= 0 | +0.192 ns | sign-off `pimc_branch` |
| Core clock, setup at slow with OCV, top | 7.2338 ns, slack >= 0 | -0.524 ns on 74 of 3,809 endpoints (TNS -9.996 ns) | sign-off `pimc_top` |
| Hold, every mode and corner, branch | slack >= 0 | +0.024 ns (shift, fast) | sign-off `pimc_branch` |
| Hold, every mode and corner, top | slack >= 0 | func +0.046 ns; shift -0.198 ns at the lane pins, on the branch's view (flat: no miss) | sign-off `pimc_top` |
| Electrical limits, top | the kit's | 3 pins at 2.521 ns of slew (2.507), 2 drivers over 300 fF (394 fF) | sign-off `pimc_top` |
| Flat timing across both levels | slack >= 0 | setup -0.425 ns at slow (TNS -4.971 ns); hold met in both modes at both corners (+0.046 ns) | `scripts/flat_timing` |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | insertion 3.774 ns slow, 1.639 ns fast; skew 0.641 ns slow, 0.312 ns fast | `scripts/flat_timing` |
| Lane clock insertion and skew, flat | 4.6 ns, 0.5 ns | insertion 1.31 to 1.97 ns slow; skew at most 0.085 ns | `scripts/flat_timing` |
| Branch tree's share of the core insertion | 2.3 ns | 2.106 ns mean register arrival at slow, skew 0.355 ns | sign-off `pimc_branch` |
| Gray pointer bits, spread and delay, both corners | 1.5 ns, 5.0 ns | delay at most 0.534 ns, every bus at both corners | `scripts/flat_timing` |
| Static IR drop, branch | 1.5% | 0.060% (0.72 mV) | sign-off `pimc_branch` |
| Static IR drop, top | 1.5% | 0.163% (1.96 mV) | sign-off `pimc_top` |
| DRC, branch (main and extra rules) | no marker | 0 | sign-off `pimc_branch` |
| DRC, top (main and extra rules) | no marker | 0, the branches taken as signed black boxes | sign-off `pimc_top` |
| LVS | every pin on its net | branch passes; top passes | sign-off runs |
| Antennas across the branch edge, kit's deck read strictly | no marker | FAIL: 128 markers on 28 gates, cumulative ratio up to 521 against 200 (268 gates before the edge diodes) | `scripts/antenna_strict` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 4.000 um (91 shapes), rule does not apply | `scripts/tm2_spacing.py` |
| Sample interval | at most 4 cycles | 4 | bench `workload` on RTL |
| Release to corrected output | at most 6 cycles | 5 | bench `workload` on RTL |
| Latency spread over link restarts | at most 1 cycle | 0.116 cycles | bench `restarts` on RTL |
| Partition utilization at the start | 52% | 52.0% of synthesized cells and macros; 58.6% routed | floorplan check |
| Outline | 3:2 with a 450 um keep-out | 3430.56 x 2286.90 um (7.85 mm2, 1.500), keep-out clear | floorplan check |
| Branch outline | strip | 2804.64 x 540.54 um (1.52 mm2) | sign-off `pimc_branch` |
| Channels between partitions | at most 30 um | 26.46 um, no cell in them | floorplan check |
| Branch size | about 18,000 cells | 33,131 synthesized at K = 3; 40,632 placed | sign-off `pimc_branch` |
| Whole block size | about 83,000 cells | 145,105 over both levels | sign-off `pimc_top` |
| Power, workload | reported | branch 51.1 mW, whole block 221.0 mW | sign-off runs |
| Scan shift through all 28 chains, every reset synchronizer flop toggled | passes | PASS, 122 items, no miss | `scripts/scan_shift` |
| Control outputs known after the minimum resets, four-state | passes | PASS, RTL and final netlists, 176 items, no miss | `scripts/reset_x` |

What is closed: the specification, interface and design review; the
reference model; the RTL of every unit at K = 3, frozen; the bench, all ten
runs passing on the RTL and on the synthesized and final netlists of both
levels; coverage (top 98.4% of lines, 98.1% of branches; branch 99.6% and
99.2%) and mutants (both levels at or over their bars); the branch, signed
off; both levels routed to GDS with no DRC or LVS fault; the views of both
levels from their routed layout, now timed on their extracted wires; flat
hold, flat clock insertion and skew, and the Gray buses across both levels.

What is open is listed in `signoff/pending`, each row with its figure and
cause, and in the run record:

- Top setup, -0.524 ns on 74 endpoints: from each branch's `mem_ack` into
  the LMS updater's `residual` registers, and from the LMS state to the AXI
  block's `tx_delay` registers. `mem_ack` leaves a branch 4.74 ns after the
  clock at its pin, inside the branch's output budget, and the top's logic
  after it takes about 4 ns more, so the budget split between the levels
  leaves the top's side short. The first pass's branch view, with no wire
  in it, gave `mem_ack` 3.06 ns from the clock pin. Flat timing finds the
  same paths, at -0.425 ns.
- Top hold in scan shift, -0.198 ns at the lane pins on the branch's view,
  where flat timing finds no miss. The ECO's shift pass had left +0.113 ns
  there; its functional pass after it does not time shift mode.
- Top electrical limits: three pins over the slew limit and two drivers
  over the load limit, all on buffers that the ECO's own repair added,
  since it times the wires it adds on wire load models until the next
  extraction.
- Antennas on the chip's GDS, with the kit's deck read strictly: 28 gates
  still over the ratio (up to 521 against 200), most of them branch input
  buffers within 40 um of the branch's east edge and a few top gates in the
  column, where the edge diode is not joined to the gate below the layer
  that carries the long wire. The edge diodes took the count from 268 gates.
- The branch is about 1.8 times its planned size (33,131 synthesized cells
  against 18,000), and the whole block 145,105 cells against 83,000.

## Sign-off

`make signoff` builds both levels from a clean checkout to GDS, runs
`signoff run` on `signoff/pimc_branch.toml` and then on
`signoff/pimc_top.toml`, and then the project's own checks: the floorplan
check on each final database, flat timing with clock insertion, skew and the
Gray buses across both levels, the scan shift through every chain, the
four-state reset simulation, TopMetal2 spacing, and the antenna check of
the chip's GDS with the kit's deck read strictly. `make signoff RECORD=1`
also renews `runs/signoff.csv`. Only the sign-off command's SIGNOFF PASS
counts as signed off; the own checks cover what it does not judge (flat
timing across the hierarchy, scan chains, TM2.bR, the antennas of nets that
cross the branch edge, which the branch's abstract hides from it). Both
levels run the kit's main and extra DRC rules. The top's DRC and LVS take
each branch as a black box once the branch's own run has passed them on the
same GDS, so the branch is signed off first.

Verdicts of the clean-checkout run at commit ee8a745: `pimc_branch`
SIGNOFF PASS; `pimc_top` SIGNOFF FAIL on `slack` and `electrical`, whose
items are listed in `signoff/pending` since, so that its next run reads OPEN
unless something else breaks.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/cases/` | test inputs generated by `tests/cases/generate.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys synthesis and one OpenROAD script a stage |
| `signoff/` | sign-off configurations, the specification's limits, pending rows |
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
| `make images`, `make routed-images` | the layout pictures in `doc/images/` |
| `make synth-sweep` | trial synthesis of the branch at K = 3 to 6 |
| `python3 -m pytest model` | the reference model's own checks |
| `python3 tests/cases/generate.py` | regenerate the test inputs |

The build folder is `build/`.
