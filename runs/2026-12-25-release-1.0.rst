Release 1.0: fixed outline, antenna values in the abstracts, hand-off views
===========================================================================

This record gives the changes after the third pass, the trial runs on the
way, and the release run of commit 082ff0f from a clean checkout with an
empty build folder at 8 threads.

Changes
-------

Locked limits. Each level's limits now carry a goal on ``die_area_um2``:
``pimc_top`` at most 7,845,400 um2 and ``pimc_branch`` at most
1,516,100 um2, the outline of the third pass.

Fixed outline. The branch floorplan derived its core from the synthesized
cell area on every run, so a synthesis setting would have moved the branch
and the top with it. Both floorplan scripts now take the die from their
settings (branch 2804.64 x 540.54 um, top 3430.56 x 2286.90 um), and the
design specification derives them under Floorplan. The branch floorplan
still reports the start utilization (52.0%), and the floorplan check fails
more than one point away from 52%. The branch's floorplan database came out
the same as before (DEF compared).

Antenna values in the abstracts. The abstract stage (``flow/abstract.tcl``)
writes ``ANTENNAGATEAREA`` (with ``ANTENNAMODEL OXIDE1``) on each pin that
reaches a gate, the sum of the gates' areas from the masters' LEFs, and
``ANTENNADIFFAREA`` on each pin from its drivers and diodes, on the pin's
own layer. In the branch that gives 174 input pins a gate area of 0.109 to
2.902 um2 and all 259 pins a diffusion area (the edge diode's 2.0154 um2 on
each input). At the top they bring into view the gates behind the 696 nets
that end on a branch input, and the drivers of the nets that a branch
drives. On the third pass's routed top, ``check_antennas`` found no
violation with or without them, and the top's global routing of the trial
build below came out the same as before with them (setup -0.472 ns, TNS
-2.436 ns, the same hold). The top's abstract, for the chip, carries them
on 392 of its 598 pins, and leaves the PLL keep-out out of its
obstructions.

Antenna rounds. After detailed routing and in each ECO pass, the flow used
to repair antennas only while ``check_antennas`` found a violation. It now
runs ``repair_antennas`` with the 30% ratio margin in rounds until a round
adds no diode, as global routing does.

The cause of the last strict markers, and what was not kept. The third
pass's strict reading failed on 18 markers at 4 gates. Both places were
nets that ``check_antennas`` reads just under the limit: a buffer input
inside branch 3 (``fanout13132/A`` on ``net13162``, a 35.7 um2 Metal3 run
joined to its driver only at Metal4) at 199.35 there and 200.07 in the
deck, and the input of a hold buffer of the top's shift pass
(``hold9063/A`` on ``net6174``, from the ``lane2_data[21]`` port buffer,
640 um down the column and joined to its driver only at Metal5) at 198.3
there and 202.1 in the deck. The deck counts the Metal1 of the gate's own
pin, which ``check_antennas`` leaves out (up to 5.3 over the library), and
the kit's LEF gives the metal layers cumulative limits alone, while
``repair_antennas -ratio_margin`` takes its margin off the partial limits
only, so the margin of 30% never reached a metal layer. On copies of the
third pass's routed databases, taking the margin off the cumulative limits
too while the repair ran added 74 diodes in the branch and 164 at the top,
and the strict deck then read no marker on the branch alone or on the chip.

In whole runs (commits c85cde1 to f7f7df6) that margin added diodes at
global routing (23 in the branch, 54 at the top, with 42 and 163 jumpers)
and after detailed routing (18 and 101), and the diodes took nets over the
kit's fanout limit of 8 (``fanout6836`` drove 8 gates and 3 diodes). The
ECO's fanout repair then broke timing. The branch's ECO, at its 0.05 ns
margin, resized one cell, read +0.088 ns on the placement estimate and came
out at -0.127 ns extracted (at a 0.3 ns margin, +0.281 ns). The top's first
pass started at -0.193 ns extracted, read -1.232 ns on its estimate once
the fanout repair had buffered the diode-laden nets, and came out at
-0.331 ns; its last pass came out at -0.353 ns before and -0.144 ns after
repair at a 0.3 ns margin. With repeat rounds on fresh extractions, a
second round went from +0.027 to -0.549 ns and the third stopped in the
detailed router (signal 11 in pin access). Commit 082ff0f therefore returns
to the margin on the partial limits, keeps the antenna rounds and the
values in the abstracts, and leaves the two markers open (below).

Restarts. The bench's ``restarts`` run made 4 restarts with the same
skews. It now makes 18 link starts in 9 sets: set s draws every lane's
clock phase inside slice s of the lane clock period, the widest lane skew
steps through 0, 1, 2, 2, 3, 4, 5, 5 and 6 words over the sets, and the two
starts of a set keep the same delays (drift under 0.9 ns), since the
specification's deterministic latency holds for a restart of a link with
the same delays. The bench still fails on a spread over one core cycle
within a set. ``scripts/restarts/run.sh`` runs it on the RTL and on both
final netlists (Verilator; the kit's cell models are copied at run time
with ``$recrem`` read as ``$setuphold``, the same at zero delay, since
Verilator ignores the delayed signals and held every flop with a reset pin
in reset) and writes one table each. It failed as it should on an elastic
buffer edited to read one word past the multiframe start, and on a bound
tightened to 0.05 cycles. The octet offsets are drawn once a run, not once
a set. The gate-level run checks function at zero delay, not timing.

Reports. ``scripts/flat_timing`` writes a table of the eight Gray pointer
buses (spread and worst bit delay at slow and fast) and one of the worst
setup and hold path of each clock pair, mode and corner, and fails on a
missed row; both were seen to fail with tightened limits.
``scripts/worst_paths.py`` gives the same table from a level's sign-off
reports (which hold the worst paths of each path group only), and
``scripts/path_classes.py`` sets two sets of them side by side.
``scripts/unit_image.py`` draws both final layouts with cells coloured by
unit (a cell that Yosys left unnamed takes the unit of the nearest named
cell over its nets).

Hand-off. ``make handoff`` writes, for each level from its final database,
the GDS, the abstract LEF, Liberty and SPEF at slow, typical and fast (each
Liberty made in a session of its own on its corner's extraction), the
netlist and one with supply pins, the SDC of each mode, and a manifest with
each file's content, the commit and its SHA-256.

Runs on the way
---------------

At 8 threads unless named, each named by its build folder under
``/var/cache`` (not kept).

- Trial build in the working tree (``s6``), the flow of 082ff0f in all but
  comments. The branch came out the same as in the third pass (DEF and
  netlist byte for byte), with antenna values in its LEF. The top: setup
  -0.472 ns at global routing, as before; ECO passes from -0.092 ns
  (6 drivers buffered, 42 nets routed again), the shift pass (808 nets,
  51 and 2 diodes), and the last pass from +0.094 ns. Its sign-off run
  passed every check it finished but LVS, which reported that the branch
  GDS had no sign-off of its own (the branch had been streamed again); it
  was stopped in DRC. The strict deck on its GDS: 24 markers on 6 gate
  polygons, up to 222.1. The release run's top came out the same, DEF for
  DEF.
- Antenna cause, on copies of the third pass's databases (above).
- Clean run of 8bbb02c (``release1``), with the cumulative margin. Branch
  ECO: -0.122 ns before, +0.088 ns on the estimate, -0.127 ns extracted.
  Top: -0.162 ns at global routing; first pass -0.193 ns extracted,
  -1.232 ns on the estimate, +0.050 ns after repair, -0.331 ns extracted;
  last pass from -0.353 ns. Stopped.
- ECO trials on that run's databases (4 threads): the branch's at a 0.3 ns
  margin, +0.281 ns extracted; the same with ``estimate_parasitics
  -global_routing`` stopped with EST-0005 (no global route loaded); the
  top's last pass at a 0.3 ns margin, -0.144 ns extracted on one endpoint
  (``fanout8872``, an ``sg13g2_buf_1`` on 0.19 pF, into ``u_branch0``'s
  ``mem_wdata[7]``); the same pass with repeat rounds stopped in
  ``repair_timing`` with GRT-0703.
- Clean run of 2f83b31 (``release2``), the branch with its 0.3 ns margin:
  +0.281 ns, hold +0.032 ns, no electrical miss. With f7f7df6 pulled in for
  the top's ECO: round 1 from -0.020 to +0.027 ns with fanout misses,
  round 2 to -0.549 ns, round 3 stopped with signal 11 in the detailed
  router's pin access. Stopped.
- CI (``.ci/run``, empty HOME) in a clean clone of 8bbb02c: 7 passed,
  0 failed, 10 min 52 s.
- CI in a clean clone of 082ff0f: 7 passed, 0 failed, 12 min 38 s.

Release run
-----------

Commit 082ff0f, in a clean clone with an empty build folder, at 8 threads.
The steps of ``make signoff RECORD=1`` ran as ``scripts/signoff_steps.sh``
gives them, but not in one piece: ``make branch``; then the branch's
``signoff run --record`` alongside ``make top``; then the top's
``signoff run --record``; then the own checks (``signoff_steps.sh`` without
its two sign-off steps, under the Makefile's environment) alongside
``signoff run --release`` at both levels; then ``make handoff``. The
script of the run is quoted under Report excerpts. Times: branch to GDS and
views 19 min, top 34 min, branch sign-off 24 min, top sign-off 11 min.

The branch came out the same as in the third pass (DEF and netlist byte
for byte), its LEF now with antenna values; the top came out the same as
in the trial build above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pimc_branch``
     - ``pimc_top``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``--release``
     - SIGNOFF PASS, 30 checks (``record`` included)
     - SIGNOFF PASS, 31 checks
   * - Die area (locked goal)
     - 1,516,020 um2 (at most 1,516,100)
     - 7,845,348 um2 (at most 7,845,400)
   * - Setup, func, slow (typ, fast)
     - +0.201 ns (+0.995, +1.339)
     - +0.104 ns (+1.910, +2.537)
   * - Hold, func, fast (slow)
     - +0.046 ns (+0.181)
     - +0.045 ns (+0.344)
   * - Hold, shift, fast
     - +0.046 ns
     - +0.119 ns
   * - Mean core clock arrival at the registers, slow / typ / fast
     - 2.005 / 1.272 / 0.862 ns, skew 0.282 ns
     - 3.141 / 1.970 / 1.344 ns (cfg_clk 3.233 / 2.012 / 1.350), skew 0.487 ns
   * - Cells: synthesized, placed
     - 33,131; 40,629
     - 13,060; 17,663 (145,105 synthesized over both levels without buffers and ties)
   * - Utilization, routed
     - 58.5%
     - 81.1% (the branches counted as cells)
   * - Static IR drop
     - 0.051% (0.61 mV)
     - 0.152% (1.82 mV)
   * - Power, workload
     - 50.8 mW
     - 219.4 mW, the whole block
   * - Bench: sample interval, release latency, restart spread
     - 4, 5, 0.100 cycles
     - 4, 5, 0.100 cycles
   * - Routing markers, DRC, LVS
     - 0; clean; pass
     - 0; clean; pass

Own checks on that layout:

- Floorplan, both levels: pass (start utilization 52.0%, routed 58.5%;
  outline 3430.56 x 2286.90 um, 1.500; channels 26.46 um with no cell).
- Flat timing: FAIL, 7 of 9 runs. Setup -0.017 ns at slow on one endpoint
  (branch 0's reset synchronizer through ``mem_ack`` into
  ``u_lms_updater.residual[0]``), +2.478 ns at fast; hold +0.194 ns at
  slow, +0.045 ns (func) and +0.047 ns (shift) at fast. Core insertion
  3.603 ns at slow and 1.586 ns at fast, skew 0.506 and 0.257 ns; lane
  insertion 1.28 to 1.88 ns, skew at most 0.112 ns. The tables step fails
  on the same endpoint.
- Gray buses: every bus met; worst spread 0.155 ns (slow) and 0.064 ns
  (fast), worst bit delay 0.526 and 0.219 ns, each write-side bus the
  worst of its branch (table in ``2026-12-25-release-1.0/gray_buses.rst``).
- Scan shift: PASS, 28 chains traced, 122 items, no miss.
- Four-state reset: PASS, RTL and final netlists, 176 items, no miss.
- Restarts: PASS at seed 2, on the RTL and on the final netlists: 18 starts
  in 9 sets, spread 0.100 core cycles against 1, release to output 5
  cycles at every start.
- TopMetal2 spacing: widest line 4.000 um, so TM2.bR does not apply.
- Antennas, kit's deck read strictly: FAIL, 24 markers on 6 gate polygons
  at three gates, ratio up to 222.1 against 200 (third pass: 18 on 4, up
  to 202.1). A buffer input inside the branch, reported at branch 3 near
  (1909, 270) um, at 200.1 (the third pass's branch marker, the branch being
  the same); a gate near the east edge of branch 3 at (2820, 350) um, at
  222.1; and the B1 input of ``_17984_`` (``sg13g2_a22oi_1``) on the LMS
  updater's ``lms_mem_wdata[28]`` in the column, at (3156, 890) um, 200.4.

The restart step failed in the run itself, before any simulation: the own
checks ran under ``make --eval``, whose ``MAKEFLAGS`` reached the make that
Verilator runs to build the bench, which then tried to build the evaluated
target. The step was run again with ``MAKEFLAGS`` cleared, on the same
netlists, and its figures are those above. ``make signoff`` itself does not
evaluate a target, so it does not meet this.

Margins across the branch edge
------------------------------

The same-cycle paths across the branch edge are split between two levels'
budgets, so neither level's run sees them whole. The table gives the worst
path of the thin classes, before (third pass, e40063c) and after (this
run), with its cause. Every class, at each level and flat, with its worst
path, is in ``2026-12-25-release-1.0/path_classes.rst``, which
``scripts/path_classes.py`` generated from the tables of
``scripts/worst_paths.py`` (levels, from the sign-off reports) and
``scripts/flat_timing`` (flat).

.. list-table::
   :header-rows: 1

   * - Class
     - Before (ns)
     - After (ns)
     - Worst path after, and its cause
   * - Flat, func setup, core_clk to core_clk
     - +0.022
     - -0.017
     - ``u_branch0/u_core_reset.sync`` through ``mem_ack`` into
       ``u_lms_updater.residual[0]``. The capture register is clocked
       0.39 ns before branch 0's launch register, and ``mem_ack`` leaves the
       branch on an ``sg13g2_buf_2`` driving 0.253 pF of the top's wire.
       The top reads this class through the branch view at +0.104 ns or
       better. The top's routing changed with the antenna rounds.
   * - Top, func setup, core_clk to cfg_clk
     - +0.091
     - +0.130
     - ``u_io_staging.u_core_reset.sync`` through the reset's fanout tree
       into ``u_axi_regs.s_axi_rdata[17]``
   * - Top, func setup, core_clk to core_clk
     - +0.094
     - +0.104
     - the LMS updater's CORDIC rows (``stage[8]`` to ``unit_x[1][19]``),
       about 35 cells deep
   * - Flat, func setup, cfg_clk to core_clk
     - +0.140
     - +0.234
     - ``u_axi_regs.bridge_write`` into branch 0's memory port
   * - Top and flat, func hold, cfg_clk to core_clk
     - +0.043
     - +0.045
     - ``u_axi_regs.lms_mu_shift[5]`` to ``u_lms_updater.update_mu[5]``, at
       the ECO's hold margin of 0.03 ns
   * - Branch and flat, hold, core_clk and lane_clk
     - +0.046, +0.047
     - +0.046, +0.047
     - ``scan_in[5]`` into the elastic buffer, and a CORDIC output into the
       coefficient store, at the ECO's hold margin; the branch is unchanged

Restart latency
---------------

``scripts/restarts/run.sh`` at seed 2 gave one row a link start, on the RTL
and on the final netlists of both levels
(``2026-12-25-release-1.0/restarts_rtl.rst`` and
``restarts_netlists.rst``, generated by the script; the command and the
seed are in each). The two tables are the same row for row. Across the
sets the widest skew runs from 0.04 to 6.00 words and the lane clock
phases from 0.79 to 30.84 ns of the 32.55 ns period; the pin-to-output
latency runs from 31.7 to 60.2 core cycles with the skew, as the release is fixed to the
multiframe, and repeats within 0.100 cycles inside each set. Release to
output is 5 cycles at all 18 starts.

Hand-off views
--------------

``make handoff`` wrote the views of both levels from the signed-off
databases, 24 files. The manifest names the commit "with uncommitted
changes": in the clone, the sign-off runs had written ``runs/signoff.csv``
(``--record``) and ``make routed-images`` the pictures, both of which the
landing commit carries. The branch's LEF and the top's Liberty views came
out byte for byte as in the trial build. The first lines of the manifest::

    # Seaway-PIMC hand-off views
    commit: 082ff0f94c1efe37b3581e0dfd07b8d57303d365 (with uncommitted changes)
    written: 2026-12-25T23:07:27Z
    # sha256, file, content
    1fd661dc633bf0d2e0816fbe30f5b753b270163c493b201df74e85bfbeb711b6  pimc_branch/pimc_branch.fast.spef  parasitics, fast corner
    fbe12fc800f1da933a3b2ab03b674b894182c8e517d34f60ea787cf67c226919  pimc_branch/pimc_branch.func.sdc  constraints, functional mode
    8f43f931f834640a25eb99dd336f96bc2b19f065769fdc8686770880db5e3ef2  pimc_branch/pimc_branch.gds  layout, GDSII
    04a77d24d37ba1fd1b9ae03bd05817b13d20fe5801e062177f94c52d507f08bf  pimc_branch/pimc_branch.lef  abstract LEF with pins, obstructions, supply pins and antenna values
    c2c0df9c0e6f919cc4ade42387c596099f14aad43d0c1ca60d4be52eb30cc82a  pimc_branch/pimc_branch.pg.v  netlist with supply pins, for LVS
    8ffc7de4bd2e078b61e2d3e253e419124f6b2b5431359f61ed579d28f7cc4e3d  pimc_branch/pimc_branch.shift.sdc  constraints, scan shift mode

Report excerpts
---------------

Verdict lines of the four sign-off runs::

    SIGNOFF PASS pimc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pimc_top: 31 passed; not applicable: frozen, rebuilt, faults

The last two are the ``--release`` runs. The top's worst setup paths at
slow, func mode, slack in ns (the second is the flat miss, which the top
reads through the branch's view at +0.106 ns against -0.017 ns flat)::

    +0.1036  u_lms_updater.u_cordic.stage[8]         -> u_lms_updater.u_cordic.unit_x[1][19]
    +0.1056  u_branch0 (mem_ack)                     -> u_lms_updater.residual[0]
    +0.1261  u_lms_updater.u_cordic.stage[4]         -> u_lms_updater.u_cordic.unit_x[0][19]
    +0.1298  u_io_staging.u_core_reset.sync          -> u_axi_regs.s_axi_rdata[17]

The top's worst hold paths at fast, func mode::

    +0.0447  u_axi_regs.lms_mu_shift[5]              -> u_lms_updater.update_mu[5]
    +0.0482  u_axi_regs.error_clear_mask[12]         -> u_lane_deskew.error[12]
    +0.0589  u_axi_regs.lms_target_set[2]            -> u_lms_updater.update_target[2]

Flat timing's miss::

    MISS  setup/func/slow   WNS -0.017 ns, TNS -0.017 ns (limit 0.0 ns)
             -0.017 ns  u_lms_updater.residual[0]$_SDFFE_PN0P_/D  from u_branch0/u_core_reset.sync$_DFF_P_/Q

The run's script::

    #!/usr/bin/env bash
    # Release run: the steps of make signoff RECORD=1 (scripts/signoff_steps.sh),
    # with the branch's sign-off alongside the top's build, then --release at
    # both levels alongside the own checks, then make handoff
    cd CLONE
    L=LOGS
    start=$(date +%s)
    t() { echo "$1 at $(( ($(date +%s) - start) / 60 )) min, $(date -u +%T)"; }
    t start
    make branch THREADS=8 > $L/make_branch.log 2>&1; t "make branch rc $?"
    ( signoff run signoff/pimc_branch.toml -j 8 --record --out build/signoff/pimc_branch > $L/signoff_branch.log 2>&1; t "branch-signoff rc $?" ) &
    ( make top THREADS=8 > $L/make_top.log 2>&1; t "make top rc $?" ) &
    wait
    signoff run signoff/pimc_top.toml -j 8 --record --out build/signoff/pimc_top > $L/signoff_top.log 2>&1; t "top-signoff rc $?"
    ( sed -e '/^step branch-signoff/d; /^step top-signoff/d' scripts/signoff_steps.sh > build/own_steps.sh
      make -s --eval 'own: ; THREADS=8 bash build/own_steps.sh' own > $L/own_checks.log 2>&1; t "own checks rc $?" ) &
    ( for level in pimc_branch pimc_top; do
        signoff run signoff/$level.toml -j 6 --release --out build/signoff/release_$level > $L/release_$level.log 2>&1
        t "release $level rc $?"
      done ) &
    wait
    make handoff THREADS=8 > $L/handoff.log 2>&1; t "handoff rc $?"
    t end

What failed or went unchecked
-----------------------------

- Flat timing misses setup by 0.017 ns on one endpoint, and the strict
  antenna reading finds 24 markers at three gates. Both stand in
  ``signoff/pending`` with their figures.
- The release run did not run ``make signoff`` in one piece; its steps ran
  as described above, and the restart step ran twice.
- The cumulative antenna margin, which cleared the strict reading on the
  routed databases, was not kept, so the cause of the antenna markers is
  known but not removed. A fanout-aware placement of those diodes, or a
  jumper on the long net, was not tried.
- The gate-level restart run has no SDF: it checks function at zero delay.
- The octet offsets of the restart run are drawn once a run, not once a
  set.
- The abstracts' antenna values leave out the block's own wire between a
  pin and its gate.
- The top's abstract and Liberty views are checked by no run of this
  project; the branch's are read by the top's flow and sign-off.
