Bench: a branch read cut by a cfg reset
=======================================

This record covers a bench test added for a probe fault that every bench
run let pass, and a clean-checkout run of the whole flow at the commit that
adds it. The RTL and the flow are those of 6978420; only the bench changed.

The probe fault
---------------

In the register unit's read channel (``rtl/axi_regs.sv``), a read of a
branch resource waits in ``read_queued`` until the bridge to the core is
free. The probe removed that register's reset (line 357 at 63bb575, the
statement ``read_queued <= 1'b0;`` under ``!cfg_reset_n``). A cfg reset that
meets a queued read then leaves it standing: after the reset the read is
issued to the core and ``s_axi_rvalid`` rises for a read that the slave
never accepted after the reset, and ``arready`` stays low until that
response is taken. That breaks the interface specification ("AXI4-Lite
behaviour") and the design specification's cfg reset row ("Resets"), and
it shows at the ports of ``pimc_top``.

At 63bb575 all twelve bench runs passed with the fault in
(``signoff run --only design,bench``, 20 of 20 items). The bench simulates
two-state from a zero start, so the register starts low, and no run reset
the cfg domain while a read was queued: with the bridge free a read stays
queued for a single cfg cycle, and the runs reset the cfg domain only
around writes.

The test (c178f0d)
------------------

``reset_sweep`` now follows its cfg reset sweep over a coefficient write
with one over a coefficient read: for each of twelve cfg cycles, counted
from the drive point of ``arvalid``, a read of a word of branch 0 that the
write sweep has just checked, a cfg reset of 8 cfg cycles, then a read of
the same word that must answer OKAY with the word. A read answered before
the reset must hold the word; one cut off by it has no response. The bench's
AXI monitor fails any ``rvalid`` without an accepted read.

The reset pin falls at a random time in the first core cycle after the
offset's drive point (``cfg_reset_pulse`` takes an optional lead), so that
each offset reaches the registers at a cfg edge of its own. A first form
let the pin fall anywhere in the cfg cycle, as the write sweep does; two
offsets could then reach the same edge, and with the fault in, seeds 1 and
5 of ``reset_sweep`` passed. With the lead:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_sweep``, seeds 1 to 12
   * - 63bb575 with the fault
     - FAIL at every seed: "s_axi_rvalid without an accepted read" (seed 4:
       core cycle 3357, the reset at cfg cycle 1 of the read, where the read
       was queued)
   * - 63bb575
     - pass at every seed; at seed 4 the run takes 219,680 core cycles,
       581 more than before

In the seed 4 run the reads cut off are those with the reset at cfg cycles
1 to 7; the read at offset 0 is not yet accepted, and from offset 8 on the
response comes before the reset.

Runs of the bench and its checks at c178f0d, each ``signoff run --only
lock,design,bench,coverage,mutants`` at 4 threads, the two side by side:
both levels PASS on all five checks; mutants at the scores of 6978420's run
(branch 26 of 30 and 18 of 20, top 29 of 30 and 14 of 20). In run R1
below, the sign-off's RTL simulation figure (``rtl_simulation_s``, all
twelve runs) reads 14.951 s at the top and 13.787 s at the branch.

Other checks on the fault
-------------------------

The four-state reset check (``scripts/reset_x``, run by ``make signoff``
and not by CI) was run on the faulted RTL alone: it fails, with
``s_axi_rvalid`` unknown in 799 of 800 sampled cycles and the register
accesses not completing, since the register starts unknown there.

Three neighbouring registers of the same two processes were probed the
same way, each with its reset removed, on ``reset_sweep`` at seeds 1 to 12
with the bench of c178f0d:

.. list-table::
   :header-rows: 1

   * - Reset removed (line at 63bb575)
     - Result
   * - ``read_issued`` (358)
     - FAIL at every seed: "s_axi_rvalid without an accepted read"
   * - ``write_issued`` (254)
     - FAIL at every seed: "s_axi_bvalid without an accepted write"
   * - ``write_queued`` (253)
     - FAIL at ten seeds, "s_axi_bvalid without an accepted write"; passes
       at seeds 4 and 10

Seed 4 is the bench's own ``reset_sweep`` run, and the other eleven bench
runs also pass with ``write_queued``'s reset removed, so that probe fault
passes the whole bench. The cause is the one the read sweep avoids: the
write sweep lets its reset pin fall anywhere in the cfg cycle, so two of
its offsets can reach the registers at one edge and the one cfg cycle in
which the write is queued can be missed. The four-state reset check fails
on this fault too (``s_axi_bvalid`` unknown in 799 of 800 sampled cycles),
but CI does not run it. This is listed as a weakness; the bench's write
sweep is unchanged.

Run R1
------

A clean clone of c178f0d with an empty build folder, 8 threads:
``make signoff RECORD=1`` in one piece, from 17:28 to 19:07 (99 minutes).
It ended with "signoff: 12 passed, 0 failed". The clone lies outside the
project's usual folder, so the sign-off's ``lock`` check read N/A ("nothing
was compared") at both levels, where the run of 6978420 passed it; the
levels read 27 passed where that run read 28.

Every figure of the sign-off matches that of 6978420's run (run C2 of the
run record "Port faults: scrambling change, branch write at a core reset,
output hold, full buffer"), and ``--record`` wrote ``runs/signoff.csv``
unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (c178f0d)
   * - Verdict, branch
     - SIGNOFF OPEN, 27 passed, only the power goal open
   * - Verdict, top
     - SIGNOFF OPEN, 27 passed; open: the power goal and the branch's
       verdict (levels)
   * - Setup at slow, branch and top
     - +0.073, +0.017 ns
   * - Hold at fast, branch and top (func, shift)
     - +0.028; +0.053, +0.080 ns
   * - Port register skew, top, core_clk at slow
     - 0.171 ns
   * - Power, branch and block
     - 42.657, 181.772 mW
   * - Bench and gatesim, branch and top
     - 16 and 24 items; 20 and 24 items; all pass
   * - Flat setup at slow, hold at fast
     - +0.017, +0.028 ns
   * - Flat core insertion and skew at slow
     - 4.352, 0.592 ns
   * - Lane clock skew at slow, worst
     - 0.396 ns

The own checks all passed: both floorplans, flat timing (9 of 9 runs),
scan shift, the four-state reset on the RTL and the final netlists,
restarts (spread 0.100 core cycles on the RTL and the netlists, seed 2),
TopMetal2 spacing, and the strict antenna reading (0 markers).

Not run at c178f0d: ``signoff run --release``, ``make handoff``,
``make power-report``.
