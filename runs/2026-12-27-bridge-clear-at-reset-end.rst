Bridge: a cfg reset at the end of a core reset
==============================================

This record covers a fault of the register unit's bridge to the branches'
memory ports at 7e28917 (whose RTL, constraints and flow are those of
6978420), the bench test that finds it, the mend, and a clean-checkout run
of the whole flow at the commit of the mend.

The fault
---------

The bridge has a cfg side in ``axi_regs`` (``request_toggle`` and the
request fields ``bridge_write``, ``bridge_branch``, ``bridge_select``,
``bridge_address``, on ``cfg_clk``) and a core side (``done_toggle``,
``bridge_raised``, ``bridge_failed``, ``late_count``, on ``core_clk``). A
request is pending while the toggles differ. Both halves are meant to clear
only while the core and the cfg reset are both asserted. The cfg side took
that condition from ``core_reset_n``, the register unit's ``cfg_clk`` copy
of the synchronized core reset, and ``cfg_reset_n``; the core side took it
from ``core_side_reset_n``, a ``core_clk`` copy of that copy in
``io_staging``, and ``cfg_reset_n``. At the end of a core reset the core
side's copy is still low for one core cycle after the cfg side's has risen.
A synchronized cfg reset falling at the ``cfg_clk`` edge inside that cycle
cleared ``done_toggle`` and left ``request_toggle`` as it was. Whenever an
odd number of bridge requests had run since the two last cleared, the
toggles then differed, and once the core side left reset it raised
``mem_req`` to a branch with the held fields of the last branch request
and with ``mem_wdata`` from ``write_data``, the data of the latest AXI
write, whatever it addressed and however it ended.

Seen at the ports of ``pimc_top``: after both resets a branch word holds
the data of a branch write that ended with SLVERR, or of a write to a top
register (``IRQ_ENABLE``) that ended with SLVERR in the core reset. The
interface specification ("AXI4-Lite behaviour") gives such writes no
effect, and the design specification ("Resets") lets only an access that
has reached the core complete.

The test (2ebc6cc)
------------------

``reset_sweep`` now starts a cfg reset in each core cycle from 8 before to
8 after the one in which the core reset pin rises, both resets at their
minimum lengths (24 core cycles, 8 cfg cycles), each pin falling at a
random time within its core cycle. Two cases at each offset:

* A TX delay line write of a branch over a known old value, the core reset
  pin falling 0 to 3 core cycles after the write's handshake. After the
  resets the word must hold the new value if the write ended with OKAY, the
  old one if it ended with SLVERR, and either if the cfg reset cut off its
  response.
* A coefficient write that ends with OKAY as the last branch access, then a
  core reset with an ``IRQ_ENABLE`` write in it (which ends with SLVERR, or
  is cut off by the cfg reset). The word must keep the value written.

Each case starts after both resets at once (the cfg reset inside the core
reset) and runs with and without one more branch read before it, so that
each offset follows an even and an odd number of branch accesses: 68 cases.
Every coefficient word of every branch is read again at the end of the run,
as before. The bench sees the branches only through the ports, so a request
that reaches a branch without an access shows only by the word it changes;
a stray read leaves no trace there.

``core_reset_pulse`` takes an optional lead, as ``cfg_reset_pulse`` does;
the run's watchdog goes from 240,000 to 260,000 core cycles.

Results of ``reset_sweep`` built with Verilator as the sign-off builds the
bench:

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - ``reset_sweep``, seeds 1 to 12
   * - 7e28917 with the bench of 2ebc6cc
     - FAIL at every seed, first in the register-write case with the cfg
       reset 1 core cycle before the core reset's end (seed 4: "coefficient
       word 142 of branch 0 reads 7269889c after its last write of
       b1d6d953", the ``IRQ_ENABLE`` data)
   * - 7e28917, with the register-write case taken out of the bench
     - FAIL at every seed in the TX line case, the cfg reset 0 or 1 core
       cycle before the core reset's end (seed 4: "TX delay line word 239 of
       branch 0 reads c7e5a039 after a write of c7e5a039 over 4bbc07de that
       ended with SLVERR")
   * - 34f4625 (the mend)
     - pass at every seed; seed 4 takes 230,186 core cycles (219,680 before)

The mend (34f4625)
------------------

The core side now clears on the cfg side's own condition,
``!core_reset_n & !cfg_reset_n``, both ``cfg_clk`` registers, so the two
halves clear at the same ``cfg_clk`` edges. The core side may also clear at
the core edge between two ``cfg_clk`` edges, one core cycle before the cfg
side; the toggles may then differ for that cycle, but the core side's own
reset is asserted at the next edge, so ``mem_req`` cannot rise on it. The
late answer to a request caught by a core reset (``late_count``,
``bridge_late_ack``) still runs on the core side's own copy of the reset.

The other registers that cross between the cfg and core sides of
``axi_regs`` and ``io_staging`` were read for the same question, whether
the two ends agree after a reset of either side or of both:

* the command pulses (``error_clear``, ``lms_start``, ``lms_clear_done``,
  ``lms_clear_rejected``) and their edge detects: the pulses are cleared by
  the cfg copy of the core reset and the detects by the core copy, and the
  cfg reset touches neither; the detect's extra cycle at the end of a core
  reset meets a pulse that is still low;
* the static settings: ``cfg_clk`` registers cleared by the core reset
  only; the branches' port registers that copy them are cleared by the
  branch's core reset to the same defaults and load on any difference, and
  the cfg reset touches neither;
* the read and write channels' ``read_issued`` and ``write_issued``: cleared
  by the cfg reset alone, while the request they wait for runs on, which is
  the specified behaviour of a cfg reset alone.

None of them needs a change. The LMS updater's request fields, a core-side
pair with the top's port arbitration, clear to a read of word 0 in the
updater's reset while ``mem_req`` may stay up one or two more core cycles;
a read changes no word, and the branch is itself entering reset then. That
pair lies outside the cfg and core crossing and was not changed or tested
here.

The design specification ("Resets": the reset table's cfg row and a rule
for the bridge), the interface specification ("AXI4-Lite behaviour") and
the design review's R12 row state the clearing as it now is.

Bench checks at 34f4625, ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels (4 and 3 threads, side
by side): PASS on all five checks at both levels; mutants at the earlier
scores (branch 26 of 30 and 18 of 20, top 29 of 30 and 14 of 20).

Run M1
------

A clean clone of 34f4625 beside the project's usual folder, with an empty
build folder, 8 threads: ``make signoff RECORD=1`` in one piece, from 20:03
to 22:29 (146 minutes; the bench checks above ran beside its first 20
minutes). It ended with "signoff: 12 passed, 0 failed". The branch's RTL,
constraints and flow are unchanged, and its final netlist is byte for byte
that of run R1 of the run record "Bench: a branch read cut by a cfg reset"
(c178f0d); every branch figure is the same. The top was synthesized, laid
out and repaired anew.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (c178f0d, the RTL of 6978420)
     - M1 (34f4625)
   * - Verdict, branch
     - SIGNOFF OPEN, 27 passed (lock N/A), only the power goal open
     - SIGNOFF OPEN, 28 passed, only the power goal open
   * - Verdict, top
     - SIGNOFF OPEN, 27 passed (lock N/A); open: power goal, levels
     - SIGNOFF OPEN, 28 passed; open: the power goal and the branch's
       verdict (levels)
   * - Setup at slow, branch and top
     - +0.073, +0.017 ns
     - +0.073, +0.044 ns
   * - Hold, branch (fast); top func (fast) and shift (worst corner)
     - +0.028; +0.053, +0.080 ns (shift at fast)
     - +0.028; +0.030, +0.068 ns (shift at slow; +0.073 at fast)
   * - Port register skew, top, at slow (core_clk, cfg_clk)
     - 0.171 ns (core_clk)
     - 0.193, 0.192 ns
   * - Power, branch and block (top's own)
     - 42.657, 181.772 mW (11.144)
     - 42.657, 181.344 mW (10.716)
   * - Top synthesized cells (sign-off count), placed cells
     - 12,679 (synth_cells), 18,529
     - 12,645 (synth_cells), 18,440
   * - Bench and gatesim, branch and top
     - all pass
     - 16 and 24 items; 20 and 24 items; all pass
   * - RTL simulation figure (``rtl_simulation_s``), top and branch
     - 14.951, 13.787 s
     - 18.548, 19.374 s
   * - Flat setup at slow, hold at fast
     - +0.017, +0.028 ns
     - +0.044, +0.013 ns
   * - Flat core insertion and skew at slow; at fast
     - 4.352, 0.592 ns; 1.881, 0.316 ns
     - 4.292, 0.680 ns; 1.846, 0.356 ns
   * - Lane clock skew at slow, worst
     - 0.396 ns
     - 0.396 ns
   * - Gray buses, worst spread and worst bit
     - 0.126, 0.485 ns
     - 0.126, 0.485 ns
   * - Static IR drop, branch and top
     - 0.041%, 0.072%
     - 0.041%, 0.064%

The top's detailed route left setup at -0.304 ns at slow, on the LMS
updater's CORDIC (``u_cordic.stage`` to ``unit_y``, with 0.64 ns of clock
skew against the path), and hold at -0.055 ns at fast; the ECO's first
functional pass brought them to +0.028 and +0.031 ns, the shift pass closed
shift hold (-0.446 to +0.064 ns at fast), and the last functional pass
ended at +0.044 ns setup. The setup slack is still below the ECO's 0.15 ns
margin, and flat hold at fast is +0.013 ns.

``--record`` wrote the top's rows of ``runs/signoff.csv`` anew (setup,
hold, power, cell area, synthesized cells, wire length); the branch's rows
are unchanged. The own checks all passed: both floorplans, flat timing (9
of 9 runs), scan shift (122 items), the four-state reset (176 items) on the
RTL and the final netlists, restarts (spread 0.100 core cycles on the RTL
and the netlists, seed 2), TopMetal2 spacing, and the strict antenna
reading (0 markers). The layout pictures of the top and of the units
(``make routed-images``) were made from this run's final databases.

Not run at 34f4625: ``signoff run --release``, ``make handoff``, ``make
power-report``. Release 1.1 (720ea3c) stays the signed-off release.
