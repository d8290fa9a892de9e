Second pass: the branch signs off, views with their wires, edge diodes
=====================================================================

This record gives the changes that the first full pass called for, what
the trial runs on the way showed, and the figures of the whole
``make signoff`` run from a clean checkout.

Changes
-------

Register names. The branch's ``rtl`` check could not pair 849 registers,
and 1,556 registers downstream of them were not shown equal. Among the
unpaired ones were arrays of registers such as ``u_cordic.unit_u``:
``read_slang`` gives such an array as a memory, and after ``synth``'s
memory passes its three words had become one wide word, so that the
flip-flops were named ``unit_u[0][0]`` to ``unit_u[0][53]`` where the RTL
has ``unit_u[0..2][0..17]``. ``flow/synth.tcl`` now maps the arrays to
flip-flops before ``synth``. In a check of that netlist alone
(``signoff run --only rtl`` on its floorplan database) the registers item
passed, with 268 of 15,974 compare points resting on random simulation.

Views. ``flow/timing_model.tcl`` extracted each corner and wrote its SPEF,
but never read it back, so the Liberty views were written with no wire at
all. The branch's ``core_clk`` clock tree path in the slow view was 1.01 to
1.54 ns, against 1.65 to 2.06 ns once the SPEF is read, and each input pin
carried only its gate capacitance. At the top, the clock tree builder
balances the top's registers against the branches' clock tree path, so the
top's registers were clocked about 0.75 ns early against the branch
registers (the flat core skew of 1.28 ns of the first pass), and the top
sized its drivers into the branches for loads that were too small.

Port buffers at the pins. The branch's port buffers are now placed beside
their pins before ``repair_design`` (257 of them), so that the wire behind
an input pin hangs on the buffer and the view's pin load stays short.

Edge diodes. Before global routing, the branch puts an ``sg13g2_antennanp``
beside the port buffer of each input (175), and the top one beside each
gate that a branch drives, since OpenROAD's abstract of the branch carries
no antenna values.

Clock-gate enables. ``repair_timing`` takes no clock-gating check for an
endpoint, which left the top's setup miss of the first pass. The ECO now
buffers each driver on an enable path under the setup margin whose output
slews over 0.5 ns.

Top slews. The top's ``repair_design`` keeps every slew under 0.75 ns
(``slew_margin`` 70 against the kit's 2.5 ns). With the kit's limit, the
AXI write data reached a branch pin at 2.5 ns, where the branch's first cell
took 1.25 ns in flat timing; the view gives that pin one setup figure,
whatever the slew.

Top synthesis without Booth multipliers (``SYNTH_BOOTH`` by level). In a
timing run of the synthesized top with no wires, the LMS updater's 17 x 6
multiplier rows (``factor_b`` to ``low_row``) were 5.06 ns deep with Yosys's
Booth multipliers and 2.32 ns without, for the same area. The branch keeps
them; its netlist is unchanged.

Placement buffers at the top. Timing-driven global placement keeps the
buffers of its own ``repair_design`` (``place*``); at the top they came to
drive 10 to 20 fF each on the LMS rows once the cells had moved. The top's
resize stage now takes them out (1,943) before its ``repair_design``.

Antenna check on the chip's GDS. ``scripts/antenna_strict/run.sh`` runs the
kit's antenna deck, rewritten at run time so that a diode protects a layer
only where the layers up to it already join it to the gate. On the top GDS
of the first pass, which has no edge diodes, it fails: 1,148 markers on 268
gates, with cumulative ratios up to 2,015 against the limit of 200.

``make signoff RECORD=1`` renews ``runs/signoff.csv`` from its two sign-off
runs.

Runs on the way
---------------

At 10 threads unless named, in the working tree, each named by its build
log.

- Branch (``branch_s4``), with the changes above: synthesis to GDS and views
  in 17 min 50 s. Its whole ``signoff run --record`` (at ``-j 4``, 30 min):
  SIGNOFF PASS, 29 checks passed, setup +0.192 ns, hold +0.024 ns. This is
  the branch layout of commit 39eb557; the later commits change nothing
  that the branch's stages do.
- Top trial (``top_s4``) on those views. The clock tree builder now put 39
  delay buffers on the top's register tree, against 22, and the mean
  register arrival rose from 2.47 to 3.24 ns at slow. No clock-gate enable
  was under the margin. Setup after the ECO was -0.581 ns (TNS -2.25 ns),
  all on the LMS updater's multiplier rows (``u_lms_updater.factor_b`` to
  ``low_row``): 6.7 ns of data path from the clock pin, against 6.1 ns in
  the first pass, of which about 1.1 ns are placement buffers. In a timing
  run on the synthesized netlists with no wires, ``low_row[21]`` arrives at
  5.06 ns, against 4.96 ns for the first pass's netlist, so the difference
  lies in placement and buffering, not in synthesis.
- Flat timing (``scripts/flat_timing``) on that trial top and the branch
  above, with the ECO's SPEFs: 7 of 8 runs passed. Core clock skew 0.674 ns
  at slow (limit 0.8) and 0.329 ns at fast, insertion 3.815 ns; hold passed
  in both modes at both corners. Setup missed by -0.678 ns at slow, on the
  LMS rows and on the AXI write data into the branches' memory ports, which
  reached the branch pins at 2.5 ns of slew (hence the top's slew margin).
- A tighter ABC delay target for the top (``-D 5000``) gave a netlist equal
  bit for bit to the one at 7234 ps: ``abc -D`` acts only where the script
  holds ``{D}``, and the flow's own script does not. The change was dropped.
- Top with setup repair that may buffer after placement and after the tree,
  and a 0.5 ns margin there (``top_s4d``): worse, -0.80 ns after placement
  and -0.76 ns after the tree, with ``rebuffer`` cells added on the LMS rows.
  Dropped.
- Top with the placement buffers taken out (``top_s4e``, 2,237 of them):
  -0.22 ns after placement, -0.34 ns after the tree, still on the LMS rows.
- Top without Booth multipliers as well (``top_s4f``, the flow of commit
  ee8a745): -0.11 ns after placement, +0.104 ns after the tree, -0.344 ns at
  global route (on the LMS updater's CORDIC rows), and -0.412 ns once routed
  and extracted. The ECO's repair then ended at -0.524 ns after extraction,
  against its own estimate of -0.14 ns: the new paths that the views now
  show run from the branches' ``mem_ack`` into the LMS updater's
  ``residual`` registers.
- The same top with three ECO rounds, each on a fresh extraction
  (``top_s4g``, 6 threads): -0.524, -0.465 and -0.561 ns after rounds one to three.
  The rounds do not converge, and were dropped.

Results
-------

``make signoff RECORD=1`` ran in one piece in a clean clone of commit
ee8a745, with the build folder empty and the default of 8 threads: both
levels from synthesis to GDS and views, the sign-off command on the branch
and then on the top (each with ``--record``), then the own checks. The
branch's stages gave the same figures as the 10-thread runs above (ECO
before repair -0.206 ns, after +0.192 ns), and so did the top's
(-0.412 ns and -0.524 ns).

Sign-off verdicts: ``pimc_branch`` SIGNOFF PASS, 29 checks passed;
``pimc_top`` SIGNOFF FAIL, 28 passed, failed ``slack`` (4 items) and
``electrical`` (8 items). Those 12 items are listed in ``signoff/pending``
after the run; ``signoff run --only slack,electrical`` on the same layout
then read them as open (SIGNOFF PARTIAL, both checks open). The top's
``levels`` item passes now that the branch's run passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - pimc_branch
     - pimc_top
   * - Die (um)
     - 2804.64 x 540.54
     - 3430.56 x 2286.90
   * - Synthesized / placed cells
     - 33,131 / 40,632
     - 13,060 / 17,799 (145,105 over both levels)
   * - Setup, func, slow (ns)
     - +0.192
     - -0.524 (74 endpoints, TNS -9.996)
   * - Hold, worst mode and corner (ns)
     - +0.024
     - -0.198 (shift, lane pins); func +0.046
   * - Mean core clock arrival at slow / typical / fast (ns)
     - 2.106 / 1.334 / 0.902
     - 3.225 / 2.024 / 1.384
   * - Clock skew, own registers (ns)
     - 0.355
     - 0.559
   * - Router markers, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Static IR drop
     - 0.060%
     - 0.163%
   * - Power on the workload (mW)
     - 51.1
     - 221.0
   * - Coverage, lines / branches
     - 99.6% / 99.2%
     - 98.4% / 98.1%
   * - Mutants, all / control
     - 86.7% / 90%
     - 96.7% / 70%

The top's ``cfg_clk`` mean arrival is 3.389, 2.111 and 1.423 ns at slow,
typical and fast.

The top's misses, worst first:

- setup/func/slow -0.524 ns: ``u_branch1/mem_ack`` to
  ``u_lms_updater.residual[0]``. ``mem_ack`` leaves the branch 4.74 ns after
  the clock at its pin (the branch's output budget allows 3.0 ns after its
  mean arrival of 2.1 ns), and the top's path after it is about 4 ns of
  logic and wire. The first pass's view, with no wire, gave the same pin
  3.06 ns. Next come the LMS state register to ``u_axi_regs.tx_delay``
  (-0.14 ns).
- hold/shift at slow, typical and fast, -0.198 ns at worst: the lane pins
  into ``u_branch3/lane_data`` in scan shift, against the tester's zero
  hold budget. The top's shift-mode ECO pass repaired them from -1.048 ns
  to +0.113 ns in its own timing; the functional pass after it does not
  time shift mode and routed 818 nets again. Flat timing finds no hold miss
  in shift mode. Which of the two explains the miss is not yet shown.
- electrical: three pins at 2.521 ns of slew against 2.507 ns, and
  ``wire9318`` driving 394 fF against 300 fF, all on buffers that the
  ECO's ``repair_design`` added and timed on wire load models.

Own checks on this run's layouts:

::

   floorplan, branch   all targets met; start utilization 52.0%, final 58.6%
   floorplan, top      all targets met; channels 26.46 um, 1.500:1, keep-out clear
   flat_timing         7 of 8 runs passed
     setup/func/slow   WNS -0.425 ns, TNS -4.971 ns (the mem_ack rows above)
     hold              met in both modes at both corners, +0.046 ns at worst
     core_clk/slow     insertion 3.774 ns, skew 0.641 ns (limit 0.8)
     core_clk/fast     insertion 1.639 ns, skew 0.312 ns
     lane clocks       insertion 1.31 to 1.97 ns, skew at most 0.085 ns at slow
     Gray buses        every bit under 0.54 ns
   tm2_spacing         0 wide lines (widest 4.000 um of 91 shapes): TM2.bR does not apply
   scan_shift          PASS, 28 of 28 chains, 122 items
   reset_x             PASS, RTL and final netlists, 176 items
   antenna_strict      FAIL, 128 markers on 28 gates, largest cumulative ratio 521.3
                       (first pass, no edge diodes: 1,148 markers on 268 gates)

Against the first pass, flat timing went from 3 to 7 of 8 runs: the core
skew from 1.276 to 0.641 ns, hold from -0.215 ns to met, and setup from
-2.810 to -0.425 ns.

The remaining antenna gates lie mostly within 40 um of the branch's east
edge, where the port buffers sit, with a few top gates in the column; on
them the long wire is on Metal3 or Metal4 and the diode beside the gate is
not joined to it below that layer. ``make signoff`` counts three missed
steps: the top's sign-off, flat timing and the strict antenna check.

Time: the clean run took 132 min 25 s in all at 8 threads, of which the two
levels to GDS with their views took 66 min, the branch's sign-off 25 min, the
top's 10 min and the own checks 34 min.

