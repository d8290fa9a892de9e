Release 1.1: clock edges at the branch pins, antenna margin, one-piece sign-off
==================================================================================

This record gives the changes after release 1.0 (082ff0f), the trial runs on
the way, and the release run of commit 720ea3c from a clean checkout
with an empty build folder at 8 threads, in which ``make signoff RECORD=1``
ran in one piece.

Changes
-------

Clock edges at the branch pins. Release 1.0's flat timing missed setup by
0.017 ns from branch 0's reset synchronizer through ``mem_ack`` into the LMS
updater's ``residual[0]``, which the top read through the branch's view at
+0.106 ns. Flat timing put ``mem_ack`` at 5.465 ns and the top's run, through
the view, at 5.356 ns, with the same capture clock. The branch's Liberty
views give clock-to-output and the setup and hold arcs as tables of output
load only, made at the clock edge that the view's constraints give the pin,
which was ideal; the top's tree reached branch 0's ``core_clk`` at a slew of
0.48 ns (one ``sg13g2_buf_8`` driving three branch pins on 525 fF), and
the slower edge delays the branch's own tree. A slow view made at a 0.48 ns
edge on ``core_clk`` moved the ``mem_ack`` arc from 3.344 to 3.520 ns at its
smallest load. Two changes follow:

- The top's tree now ends in an ``sg13g2_buf_16`` of its own just outside
  each branch's ``core_clk`` pin (``flow/cts.tcl``,
  ``buffer_block_clock_pins``). After the tree the pins see 0.062 to
  0.068 ns at slow and about 0.03 ns at fast (placement estimate).
- The branch's views are made at that edge: ``flow/timing_model.tcl``
  writes ``set_input_transition`` on ``core_clk`` into each corner's view
  SDC, 0.08 ns at slow, 0.06 ns at typical and 0.04 ns at fast
  (``view_clock_transition`` in the branch's settings).

Antenna margin on the cumulative limits. The strict reading of the kit's
deck counts the Metal1 of the gate's own pin, which ``check_antennas``
leaves out, and ``repair_antennas -ratio_margin`` acts on the partial limits
only, so nets just under 200 in ``check_antennas`` failed there. Each ECO
pass now reads the routed nets against the metal layers' cumulative limits
lowered by 10% and puts a diode beside each gate that fails them, before it
routes its changed nets again (``add_margin_diodes`` in
``flow/antennas.tcl``). A net that already has 8 loads gets none, since a
diode's pin is one load in the kit's Liberty and the ECO's repair buffers
such nets; the sign-off's electrical check leaves diodes out of the
fanout.

Top-side diodes at the branch input pins. Each branch input pin gets an
``sg13g2_antennanp`` just outside the branch's edge on the top's side
(``edge_diode_block_inputs``), as the edge diodes before global routing and
in each ECO pass. The branch's own diode beside each port buffer is joined
to the net only through a higher metal, so the deck read strictly does not
count it for the top's Metal4 wire, while its ``ANTENNADIFFAREA`` in the
branch's abstract makes ``check_antennas`` at the top read the net as
protected (trial ``s7c`` below).

A buffer at each branch's ``mem_ack`` pin. A branch's output buffer is sized
for the 20 fF that its constraints give each output, and ``mem_ack`` drives
0.13 to 0.25 pF of the top's wire to the LMS updater and the register bridge
in a same-cycle path. Each branch's ``mem_ack`` now drives only an
``sg13g2_buf_8`` of the top's just outside the branch's edge, placed with
the clock-pin buffers after the tree (``block_output_pins``). The ECO's
load band, in which a driver under the kit's 300 fF default limit gets a
buffer, now starts 5% under the limit instead of 2% (run ``release4``
below).

ECO setup margin. The top's ECO passes repair setup to 0.15 ns instead of
0.05 ns: a pass repairs on the placement estimate of the nets that it
touches, and its own extraction after the rerouting read up to 0.07 ns
worse (runs ``release4`` and ``s7e`` below).

One-piece sign-off. ``scripts/signoff_steps.sh`` now builds both levels
itself, runs the branch's sign-off beside the top's build, and the own
checks side by side once the top's sign-off has run; each step writes
``build/steps/NAME.log`` and is counted. ``make signoff`` calls it with no
prerequisite of its own. The steps that build a Verilator bench run with the
make flags cleared.

Runs on the way
---------------

At 8 threads, each named by its build folder under ``/var/cache`` (not
kept).

- Views of the release 1.0 branch at a 0.48 ns edge on ``core_clk``
  (``viewtest``): the slow ``mem_ack`` arc 3.344 to 3.520 ns at 1 fF, the
  clock pin's insertion 1.649 to 1.823 ns.
- ``check_antennas`` against cumulative limits lowered by 5% and 10% on
  release 1.0's final databases: the top 9 and 17 nets, the branch 5 and
  12; three of the top's 17 and one of the branch's 12 already had 8
  loads.
- Top on the release 1.0 branch (``s6``), with the clock-pin buffers and a
  margin round of ``repair_antennas`` after each detailed route, taking out
  again each diode that took a net over 8 loads: the ECO's first antenna
  repair stopped with signal 11 in ``setDiodeLoc``, in a fresh session as
  well. ``repair_antennas`` names its diodes ``ANTENNA_`` from the number
  of them in the block, and the four taken out had left gaps, so it named a
  new diode after an existing one. Closing the gaps by renaming let it pass
  on that database.
- Branch and top with the renaming (``s7b``): the branch passed (12 margin
  diodes, one net at its limit), but the top's detailed route then stopped
  with DRT-0297 (``inst ANTENNA_81 not found in db``): the router keeps its
  own copy of the design between calls in a session. The margin was then
  moved out of ``repair_antennas`` into the ECO's own diodes, as above.
- Trial of the flow of 1919198 (``s7c``), the branch from the routed
  database of release 1.0 (the detailed-route stage is the same). Branch:
  11 margin diodes (``net13408``, at 8 loads, none), ECO to +0.196 ns on
  its extraction; SIGNOFF PASS, 30 checks; the strict deck on the branch's
  own GDS read no marker. Top: global routing -0.383 ns (release 1.0:
  -0.472 ns); margin diodes 13, 0 and 10 in the three ECO passes; the last
  pass from -0.071 ns to +0.008 ns; SIGNOFF PASS, 31 checks, setup
  +0.008 ns (``u_io_staging.u_core_reset.sync`` through the reset's fanout
  tree into ``u_axi_regs.s_axi_rdata[28]``), hold +0.045 ns. Flat timing
  passed, 9 of 9 runs, the core-to-core class at +0.097 ns. The strict
  deck on the chip's GDS: 72 markers on 18 gate polygons at three branch
  port buffers (``sg13g2_buf_8`` on ``ctl_nco_step[0]`` and
  ``ctl_nco_step[10]`` of branch 0, and branch 3's ``lane_data[23]``),
  228.5 to 237.7, each over the top's Metal4 from Metal4 up and with no
  diode counted, which led to the top-side diodes at the branch pins
  (09a94a8).
- Trial of 09a94a8 on the same branch (``s7c``, the top from its tree
  onward): 686 diodes at the branch input pins before global routing (the
  two ``mem_req`` nets of branches 1 and 2, at 8 loads, none), 19 more
  after the repair there and 141 in the shift pass for its hold buffers;
  margin diodes 13, 0 and 4 in the three ECO passes; global routing
  -0.436 ns. The strict deck on the chip's GDS read no marker.
- Clean run of 09a94a8 (``release4``), the release run's script: the branch
  came out the same as in ``s7c`` (DEF and views byte for byte) and read
  SIGNOFF PASS (29 checks with ``--record``); the top came out the same as
  the trial above (DEF for DEF) and read FAIL on two checks. Setup
  -0.024 ns at slow, from branch 3's ``mem_ack`` into the LMS updater's
  ``residual[24]`` (2 endpoints, TNS -0.028 ns): the last ECO pass started
  at +0.006 ns, repaired toward its 0.05 ns margin, and its rerouting took
  branch 3's ``mem_ack`` wire from 0.13 to 0.16 pF, which the branch's
  ``sg13g2_buf_2`` output buffer, sized for the constraints' 20 fF, drove
  at a 0.50 ns slew. And one load, ``hold8935/X`` (a hold buffer of the
  shift pass) at 303.3 fF against 300, read under the ECO's load band
  (2% under the limit) before the last pass's rerouting. The run was
  stopped in the top's sign-off DRC. Commit 5c9ebc5 gives each branch's
  ``mem_ack`` an ``sg13g2_buf_8`` of the top's just outside the branch
  (``block_output_pins``) and starts the load band 5% under the limit.
- Clean run of 5c9ebc5 (``release5``), stopped in the top's build once the
  trial beside it (``s7e``, the top from its tree onward on the same
  branch) had shown the result. Its branch came out the same as before.
  The trial: 4 output buffers and 4 clock-pin buffers after the tree;
  global routing -0.385 ns; the first ECO pass from -0.069 to -0.247 ns,
  where repair_design had split a net of 8 gates and two ``ANTENNA_``
  diodes of the detailed route's antenna rounds (10 loads by the kit's
  Liberty) with an ``sg13g2_buf_1`` (``fanout8902``) that then drove
  0.32 pF at a 2.0 ns slew, into branch 0's ``mem_wdata[10]``; the last
  pass from -0.338 to -0.017 ns on its own extraction, now on the core
  reset's fanout tree into ``u_axi_regs.tx_delay[3]`` (core_clk to
  cfg_clk). The ``mem_ack`` class read +0.03 ns. Commit 720ea3c raises the
  top's ECO setup margin from 0.05 to 0.15 ns.
- Trial of 720ea3c on the same databases up to detailed routing
  (``s7f``): the first ECO pass came out at -0.253 ns (the same split net
  as above), the shift pass left -0.348 ns, and the last pass came out at
  +0.126 ns, hold +0.061 ns, on its own extraction. The flow's electrical
  report named three drivers at 9 and 10 loads, each counting antenna
  diodes, which the sign-off's check leaves out.

Release run
-----------

Commit 720ea3c, in a clean clone with an empty build folder, at 8 threads:
``make signoff RECORD=1 THREADS=8`` in one piece, then ``signoff run
--release`` at both levels one after the other, then ``make handoff`` (the
script is quoted under Report excerpts). ``make signoff`` ended with
"signoff: 12 passed, 0 failed" after 92 minutes: branch to GDS and views,
the branch's sign-off beside the top's build, the top's sign-off, then the
own checks side by side. The branch came out the same as in the trials
``s7c`` to ``s7f`` (DEF byte for byte), and the top the same as in trial
``s7f`` (DEF byte for byte).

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
     - +0.196 ns
     - +0.126 ns (+2.076, +2.649)
   * - Hold, func, fast (slow)
     - +0.046 ns
     - +0.055 ns (+0.372)
   * - Hold, shift, fast
     - +0.046 ns
     - +0.116 ns
   * - Mean core clock arrival at the port registers, slow / typ / fast
     - 2.004 / 1.271 / 0.862 ns
     - 3.156 / 1.977 / 1.348 ns (cfg_clk 3.257 / 2.034 / 1.373)
   * - Cells placed
     - 40,641
     - 18,598
   * - Utilization, routed
     - 58.5%
     - 81.2% (the branches counted as cells)
   * - Static IR drop
     - 0.051% (0.61 mV)
     - 0.100% (1.20 mV)
   * - Power, workload
     - 50.8 mW
     - 219.7 mW, the whole block
   * - Bench: sample interval, release latency, restart spread
     - 4, 5, 0.100 cycles
     - 4, 5, 0.100 cycles
   * - Routing markers, DRC, LVS
     - 0; clean; pass
     - 0; clean; pass

Own checks on that layout, every one passed:

- Floorplan, both levels: start utilization 52.0%, routed 58.5%; outline
  3430.56 x 2286.90 um, 1.500; channels 26.46 um with no cell.
- Flat timing, 9 of 9 runs: setup +0.130 ns at slow in func mode (release
  1.0: -0.017 ns), from the top's core reset synchronizer into the LMS
  updater's ``residual[3]``, and +2.551 ns at fast; hold +0.198 ns at slow
  and +0.046 ns at fast, func and shift. Core insertion 3.612 ns at slow and
  1.575 ns at fast, skew 0.507 and 0.249 ns; lane insertion 1.29 to
  1.87 ns at slow, skew at most 0.113 ns.
- Gray buses: every bus met; worst spread 0.155 ns (slow) and 0.064 ns
  (fast), worst bit delay 0.526 and 0.219 ns, as in release 1.0
  (``2026-12-26-release-1.1/gray_buses.rst``).
- Scan shift: PASS, 28 chains traced, 122 items, no miss.
- Four-state reset: PASS, RTL and final netlists, 176 items, no miss.
- Restarts: PASS at seed 2, on the RTL and on the final netlists: 18 starts
  in 9 sets, spread 0.100 core cycles against 1, release to output 5 cycles
  at every start; both tables are row for row those of release 1.0
  (``2026-12-26-release-1.1/restarts_rtl.rst``, ``restarts_netlists.rst``).
- TopMetal2 spacing: widest line 4.000 um, so TM2.bR does not apply.
- Antennas, the kit's deck read strictly on the chip's GDS: 31 rules, no
  marker (release 1.0: 24 markers at three gates, up to 222.1).

Worst path of each class
------------------------

The table gives the thin classes, before (release 1.0, 082ff0f) and after
(this run), with the cause. Every class, at each level and flat, is in
``2026-12-26-release-1.1/path_classes.rst``, which ``scripts/path_classes.py``
generated from the tables of ``scripts/worst_paths.py`` (levels, from the
sign-off reports) and ``scripts/flat_timing`` (flat), both in the same
folder.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (ns)
     - After (ns)
     - Worst path after, and its cause
   * - Flat, func setup, core_clk to core_clk
     - -0.017
     - +0.130
     - ``u_io_staging.u_core_reset.sync`` through the reset's fanout tree
       into ``u_lms_updater.residual[3]``. Branch 0's ``mem_ack`` path,
       before the worst, now leaves the branch into a buffer of the top's
       at its pin, and the branch's view is made at the clock edge that the
       top's buffer at ``core_clk`` delivers.
   * - Top, func setup, core_clk to core_clk
     - +0.104
     - +0.126
     - branch 3's ``mem_ack`` into ``u_lms_updater.phase[8]``, read through
       the branch's view, at the ECO's margin of 0.15 ns less what its
       extraction lost
   * - Flat, func setup, core_clk to cfg_clk
     - +0.130
     - +0.206
     - ``u_io_staging.u_core_reset.sync`` through the reset's fanout tree
       into ``u_axi_regs.s_axi_rdata[28]``
   * - Flat, func setup, cfg_clk to core_clk
     - +0.234
     - +0.219
     - ``u_axi_regs.bridge_write`` into branch 0's memory port
   * - Top and flat, func hold, cfg_clk to core_clk
     - +0.045
     - +0.055
     - ``u_axi_regs.error_clear_mask[3]`` to ``u_lane_deskew.error[3]``, at
       the ECO's hold margin of 0.03 ns
   * - Branch and flat, hold, core_clk and lane_clk
     - +0.046, +0.047
     - +0.046, +0.046
     - ``scan_in[5]`` into the elastic buffer, and a CORDIC output into the
       coefficient store, at the ECO's hold margin

Hand-off views
--------------

``make handoff`` wrote the views of both levels from the signed-off
databases, 24 files, in seconds, since ``make signoff`` had built every view
already. The manifest names the commit "with uncommitted changes": in the
clone, the sign-off runs had written ``runs/signoff.csv`` (``--record``)
and ``make routed-images`` the pictures, both of which the records carry.
The branch's abstract LEF came out byte for byte as in release 1.0: the
margin diodes lie on inner nets. The first lines of the manifest::

    # Seaway-PIMC hand-off views
    commit: 720ea3ca935a02e6e672528dc3a34a4629aa05a9 (with uncommitted changes)
    written: 2026-12-26T05:28:49Z
    # sha256, file, content
    13f2f73b152b905a4c05b45658685313a1b211f8101979287b379c6a17e92ff4  pimc_branch/pimc_branch.fast.spef  parasitics, fast corner
    fbe12fc800f1da933a3b2ab03b674b894182c8e517d34f60ea787cf67c226919  pimc_branch/pimc_branch.func.sdc  constraints, functional mode
    e961d203fa8fc94299efe50bd45abde2eef40781f26cf28a80faf5423373024c  pimc_branch/pimc_branch.gds  layout, GDSII
    04a77d24d37ba1fd1b9ae03bd05817b13d20fe5801e062177f94c52d507f08bf  pimc_branch/pimc_branch.lef  abstract LEF with pins, obstructions, supply pins and antenna values
    fba0e57a15e8b7290ebfc4a7fb24793e2fdff3e34de40f2d490b1be4d732c183  pimc_branch/pimc_branch.pg.v  netlist with supply pins, for LVS
    8ffc7de4bd2e078b61e2d3e253e419124f6b2b5431359f61ed579d28f7cc4e3d  pimc_branch/pimc_branch.shift.sdc  constraints, scan shift mode

Report excerpts
---------------

Verdict lines of the four sign-off runs::

    SIGNOFF PASS pimc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pimc_top: 31 passed; not applicable: frozen, rebuilt, faults

The last two are the ``--release`` runs. The top's worst setup paths at
slow, func mode, slack in ns::

    +0.1262  u_branch3 (mem_ack)                     -> u_lms_updater.phase[8]
    +0.1302  u_io_staging.u_core_reset.sync          -> u_lms_updater.residual[3]
    +0.1395  u_io_staging.u_core_reset.sync          -> u_lms_updater.residual[22]
    +0.1417  u_io_staging.u_core_reset.sync          -> u_lms_updater.residual[8]

The top's worst hold paths at fast, func mode::

    +0.0547  u_axi_regs.error_clear_mask[3]          -> u_lane_deskew.error[3]
    +0.0609  u_axi_regs.lms_target_set[0]            -> u_lms_updater.update_target[0]
    +0.0616  u_axi_regs.lms_mu_shift[4]              -> u_lms_updater.update_mu[4]

The last lines of ``make signoff``::

    signoff: 12 passed, 0 failed

The run's script::

    #!/usr/bin/env bash
    # Release run: make signoff RECORD=1 in one piece, then signoff run --release
    # at both levels one after the other, then make handoff
    cd CLONE
    L=LOGS
    mkdir -p $L
    start=$(date +%s)
    t() { echo "$1 at $(( ($(date +%s) - start) / 60 )) min, $(date -u +%T)"; }
    t "start $(git rev-parse --short HEAD)"
    make signoff RECORD=1 THREADS=8 > $L/make_signoff.log 2>&1; t "make signoff rc $?"
    for level in pimc_branch pimc_top; do
      signoff run signoff/$level.toml -j 8 --release --out build/signoff/release_$level > $L/release_$level.log 2>&1
      t "release $level rc $?"
    done
    make handoff THREADS=8 > $L/handoff.log 2>&1; t "handoff rc $?"
    t end

CI (``.ci/run`` with an empty HOME) in a clean clone of 720ea3c: 7 passed,
0 failed, in 11 min 26 s. A first attempt, started with the whole
environment cleared, lost the machine's ``FLOW_HOME`` and stopped in the
branch's synthesis on every flow step; it is not counted.

What failed or went unchecked
-----------------------------

- OpenROAD's fanout repair counts an antenna diode's pin as one load, as
  the kit's Liberty gives it, while the sign-off's electrical check leaves
  diodes out. The detailed route's antenna rounds (``repair_antennas``)
  still add diodes without regard to the fanout limit, and in two runs the
  first ECO pass's ``repair_design`` split such a net with an
  ``sg13g2_buf_1`` that then drove 0.32 pF; the later passes repaired it.
  The flow's own electrical report of the release run names the drivers
  that it counts over 8 with diodes.
- An ECO pass repairs on the placement estimate of the nets that it
  touches and can come out worse on its own extraction than it started
  (runs ``release4``, ``s7e``). The top's margin of 0.15 ns covers what
  these runs lost; no pass checks its own result and goes back.
- The view of each branch is made at one clock edge for all four branches
  (0.08 ns at slow); the top's buffers deliver 0.062 to 0.068 ns there
  after the tree, and the routed slews were not compared with the view.
- The gate-level restart run has no SDF: it checks function at zero delay.
- The octet offsets of the restart run are drawn once a run, not once a
  set.
- The abstracts' antenna values leave out the block's own wire between a
  pin and its gate, and the branch's ``ANTENNADIFFAREA`` counts its diode
  for the level above even where the branch's router joined it only
  through a higher metal; the top's diodes at the branch pins cover that
  inside this block.
- The top's abstract and Liberty views are checked by no run of this
  project; the branch's are read by the top's flow and sign-off.
