Third pass: the top's ECO, the mem_ack budget, antennas at the branch edge
==========================================================================

This record gives the changes that the second pass's open items called
for, what the trial runs on the way showed, and the figures of the whole
``make signoff`` run from a clean checkout.

Changes
-------

``mem_ack`` budget. In the second pass ``mem_ack`` left a branch 4.74 ns
after the clock at its pin: the gate in front of it sits on the reset
synchronizer's output (``mem_ack = reset_n && answer_ack``), and with the
common output budget of 3.0 ns the branch had 1.43 ns to spare and sized
nothing on it (an ``sg13g2_buf_1`` placement buffer among them). The top
selects its answer with it in the same cycle, through about 4 ns of its own
logic. The branch now keeps ``mem_ack`` to 2 ns after its mean clock
arrival (an output budget of 5.0 ns, its own ``[[timing.port]]`` entry).
Its arc in the slow view of the clean-checkout run is 3.45 to 3.52 ns
from the clock pin at 47 to 78 fF of load, against 4.74 ns at 59 fF in the
second pass.

Input port buffers. ``buffer_ports`` gave every branch input an
``sg13g2_buf_1``. The top's wire to the pin, up to 2 mm, counts into the
antenna ratio of that gate. They are now ``sg13g2_buf_8`` (``input_port_buffer``),
with four times the gate area (0.7254 against 0.1807 um2 in the kit's LEF).

Edge diodes again after each repair. The edge diodes went in before global
routing only, and the repairs after them put new gates on the edge nets: a
hold buffer between a branch pin and its port buffer, a top buffer on a net
that a branch drives (``wire9341`` on ``branch_data[69]`` in the second
pass came from the ECO). ``flow/edge_diodes.tcl`` now runs before global
routing, after the repair at global routing, and in each ECO pass, and gives
a net at most one diode a gate, each beside a gate with no diode of the net
within 30 um. A first version without that bound added 76 diodes at its
second call in the branch, 69 of them second diodes on branch inputs whose
first had been legalised more than 30 um away.

Top setup margins. The top's slack read 0.45 ns worse at global routing
than after the tree in the second pass, and 0.52 ns worse extracted. Setup
is now repaired with 0.6 ns of margin after the tree (0.3 before) and
0.15 ns at global routing (none before), where ``repair_timing`` also takes
out no buffer.

The ECO's estimate of what it touches. ``eco.tcl`` read the extracted SPEF
and then repaired with no estimate of its own (``EST-0027``): every net on
a resized or new cell was timed with no wire at all. It now runs
``estimate_parasitics -placement`` and then reads the SPEF again, so that
untouched nets keep their extracted wires and touched ones get a placement
estimate. On the same database (below) a repair that read +0.096 ns came out
at -0.120 ns once routed and extracted without it, and at +0.096 ns with it.

ECO passes at the top. A functional pass, a shift pass (hold only, 0.1 ns
of margin), and a functional pass again. The shift pass reroutes about 800
nets, and the functional pass after it repairs what that cost. Each pass
repairs what is under its margins (setup 0.05 ns, hold 0.03 or 0.1 ns), not
only what fails. The top's ECO ``repair_design`` keeps to the kit's limits
(slew margin 0, against 70% before), and its drivers whose extracted load
lies within 2% of the kit's 300 fF limit get a buffer as well
(``eco_load_band``); clock nets are left out of that.

Runs on the way
---------------

In the working tree, at 8 threads unless named, each named by its build
log (``s5_*``).

- Branch (``s5_branch``) with the ``mem_ack`` budget and the input buffers:
  after the tree +0.300 ns, at global route -0.090 ns, before the ECO
  -0.133 ns, after it +0.201 ns, hold +0.034 ns. Its whole
  ``signoff run`` (``-j 6``): SIGNOFF PASS, 30 checks passed, setup
  +0.2005 ns, hold +0.046 ns (shift and func, fast), 40,629 placed cells.
- Top on those views (``s5_top``): after the tree +0.065 ns, at global
  route -0.472 ns (the LMS updater's CORDIC ``unit_x[1][19]``, a chain of
  about 35 cells), extracted before the ECO -0.067 ns with the ``mem_ack``
  paths no longer among the worst. The first ECO pass, with the 70% slew
  margin and sizing alone, ended at -0.514 ns: its ``repair_design`` put an
  ``sg13g2_buf_1`` (``wire8996``) on ``u_branch0/mem_ack``, which drove
  170 fF at 1.11 ns of slew.
- The same with the ECO's slew margin at 0 (``s5_top2``, passes functional
  then shift): -0.042 ns after the functional pass; ``signoff run`` on the
  result: setup -0.116 ns on 8 endpoints (TNS -0.426 ns), from the LMS
  state register to the AXI block's ``tx_delay`` registers, every shift
  hold item met, and one hold buffer of the shift pass (``hold8941``) at
  306.4 fF against 300. The strict antenna check on that GDS: 34 markers on
  8 gates, ratio up to 248.7 (second pass: 128 on 28, up to 521).
- A functional pass after the shift pass, on that database: sizing alone
  with no estimate read +0.096 ns and came out at -0.120 ns; sizing alone
  with the estimate read +0.032 ns and came out at -0.160 ns, since the
  worst path's long wire hangs on an ``sg13g2_nand2_2`` and the kit has no
  larger NAND2; with the estimate and buffering it read +0.096 ns and came
  out at +0.096 ns, hold +0.044 ns, no electrical miss (``s5_top5``).
- All three passes with the new ``eco.tcl`` (``s5_top6``, 6 threads): the
  first pass ended at +0.069 ns, the shift pass at hold +0.122 ns, and the
  last pass, which found +0.007 ns and repaired nothing, at +0.009 ns.
  Hence the repair under the margins. With it (``s5_top7``, 6 threads, the
  last pass alone): +0.055 ns, hold +0.045 ns.
- The same last pass on the clean run's database (below) with the load
  band, in a copy of that build folder (``fixtest``, 8 threads): five
  drivers buffered, ``hold8971`` among them; setup +0.091 ns, hold
  +0.045 ns, and the flow's own check of the result found no driver over
  its limit. The clean clone's pass below gave the same figures.

Results
-------

``make signoff RECORD=1`` ran in a clean clone of commit 3c2ca73, with the
build folder empty, at the default of 8 threads. Commit 80336db, which
only removes ``signoff/pending`` (its rows would each have failed as
"nothing fails under the pending row"), was pulled into the clone before
the sign-off steps. Both levels went from synthesis to GDS and views with
the same stage figures as the 8-thread trials above (top: +0.065 ns after
the tree, -0.472 ns at global route, -0.067 ns before the ECO; the three
passes ended at +0.088 ns before the last and +0.083 ns after it). Sign-off:

- ``pimc_branch``: SIGNOFF PASS, 29 checks passed.
- ``pimc_top``: SIGNOFF FAIL, 29 passed, failed ``electrical``: one pin,
  ``hold8971/X`` (a hold buffer of the shift pass), at 300.8 fF against
  300 fF in func and shift mode at slow. Setup +0.083 ns, hold +0.043 ns.

Its own checks were stopped during the scan shift, since the next commit
changed the top. Flat timing on that layout had passed in both modes at
both corners (setup +0.042 ns at slow, core skew 0.501 ns).

Commit e40063c adds the load band to the top's last ECO pass. In the same
clone, pulled to e40063c:

- ``make branch`` ran the branch's ECO, GDS and views again. The DEF, the
  netlist, the LEF and the three Liberty views came out the same byte for
  byte; the GDS and SPEFs differ only in their dates. The GDS that the
  branch's sign-off had read was put back, so that its SIGNOFF PASS holds
  for the GDS in the build.
- ``make -t`` marked the top's stages up to its shift pass as done: what
  they read did not change in content (the branch's views, and the flow
  files apart from the last ECO pass's load band).
- ``make top`` ran the top's last ECO pass (five drivers buffered, setup
  +0.091 ns, hold +0.045 ns), its GDS and views.
- ``signoff run signoff/pimc_top.toml --record``: SIGNOFF PASS, 30 checks
  passed.
- The own checks, with the commands of ``scripts/signoff_steps.sh`` under
  the Makefile's environment.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pimc_branch``
     - ``pimc_top``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, func, slow (typ, fast)
     - +0.201 ns (+0.995, +1.339)
     - +0.091 ns (+1.897, +2.527)
   * - Hold, func, fast (slow)
     - +0.046 ns (+0.181)
     - +0.043 ns (+0.348)
   * - Hold, shift, fast
     - +0.046 ns
     - +0.121 ns
   * - Setup, shift, slow
     - +2.670 ns
     - +24.531 ns
   * - Mean core clock arrival at the registers, slow / typ / fast
     - 2.005 / 1.272 / 0.862 ns, skew 0.282 ns
     - 3.135 / 1.967 / 1.344 ns (cfg_clk 3.234 / 2.012 / 1.350), skew 0.483 ns
   * - Cells: synthesized, placed
     - 33,131; 40,629
     - 13,060; 17,664 (145,105 over both levels)
   * - Utilization, routed
     - 58.5%
     - 81.1% (the branches counted as cells)
   * - Static IR drop
     - 0.051% (0.61 mV)
     - 0.146% (1.75 mV)
   * - Power, workload
     - 50.8 mW
     - 219.4 mW, the whole block
   * - Routing markers, DRC, LVS
     - 0; clean; pass
     - 0; clean; pass

Own checks on the e40063c layout:

- Floorplan, both levels: pass (start utilization 52.0%, routed 58.5%;
  outline 3430.56 x 2286.90 um, 1.500; channels 26.46 um with no cell).
- Flat timing: pass. Setup +0.022 ns at slow (branch 0's reset
  synchronizer through ``mem_ack`` into ``u_lms_updater.residual[0]``),
  +2.474 ns at fast; hold
  +0.195 ns at slow, +0.043 ns (func) and +0.047 ns (shift) at fast. Core
  insertion 3.595 ns at slow and 1.577 ns at fast, skew 0.502 and 0.247 ns;
  lane insertion 1.28 to 1.87 ns, skew at most 0.112 ns; Gray buses spread
  at most 0.155 ns, delay at most 0.526 ns.
- Scan shift: PASS, 28 chains traced, 122 items, no miss.
- Four-state reset: PASS, RTL and final netlists, 176 items, no miss.
- TopMetal2 spacing: 91 shapes, widest line 4.000 um, so TM2.bR does not apply.
- Antennas, kit's deck read strictly: FAIL, 18 markers on 4 gates, ratio up
  to 202.1 against 200, at two places: hold buffers of the top's shift pass
  on long nets in the column near (2879, 1626) um, and one gate inside
  branch 3 near (1909, 269) um.

Report excerpts
---------------

Verdict lines of the sign-off runs above (the branch's at 80336db, the
top's at 80336db and at e40063c)::

    SIGNOFF PASS pimc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL pimc_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's worst setup paths at slow, func mode (e40063c), slack in ns::

    +0.0907  u_lms_updater.state[0]            -> u_axi_regs.tx_delay[3]
    +0.0941  u_lms_updater.u_cordic.stage[8]   -> u_lms_updater.u_cordic.unit_x[1][19]
    +0.1198  u_lms_updater.state[0]            -> u_axi_regs.tx_delay[6]
    +0.1260  u_lms_updater.u_cordic.stage[4]   -> u_lms_updater.u_cordic.unit_x[0][19]

The top's worst hold paths at fast, func mode (e40063c), slack in ns::

    +0.0426  u_axi_regs.lms_mu_shift[5]        -> u_lms_updater.update_mu[5]
    +0.0458  u_axi_regs.error_clear_mask[12]   -> u_lane_deskew.error[12]
    +0.0561  u_axi_regs.lms_target_set[0]      -> u_lms_updater.update_target[0]
