Port faults: scrambling change, branch write at a core reset, output hold, full buffer
=====================================================================================

This record covers four faults of the RTL at d110182, each against the
design or interface specification, their mends, the bench tests that show
them, and the layout run that carries the mends. The block was laid out
again from synthesis, since two of the mends add registers and one changes
a branch output's logic.

Faults and mends
----------------

Scrambling change (a9852a7). After a core reset, which clears
``LINK_CTRL.scramble`` and the branch's copy while the lane receivers stay
in the data state, a write that set ``link_enable`` and ``scramble`` 6 to 55
core cycles before a release strobe let the branch release on words that
the lane receiver had decoded under the old setting, and they left rxout
valid and wrong. The lane receiver now flags a change of its synchronized
setting, which clears the buffer's aligned flag until the next multiframe
start, and sends its setting back to the core one lane clock later; no
release is taken while that copy differs from the register.

Full buffer (97559e1). The frame that met a full buffer was written into the
entry at the read pointer, which the core reads at its next strobe, two
core edges before the overflow dropped the release. The write side now
stores nothing while it sees the buffer full, the pointer moves on, and the
aligned flag drops until the next stored multiframe start, so that a later
release never reads a skipped entry.

Branch write at a core reset (3f04508, 6978420). An SRAM write registered in
the last cycle before the branch's reset still landed, but its acknowledge
was cleared and gated by the reset, and the bridge answered SLVERR as soon
as it saw the core in reset. Each SRAM unit now flags a port write in the
cycle after the macro took it, the branch carries that flag to ``mem_ack``
without reset, and the top keeps an issued bridge request open through its
own reset until that acknowledge comes (written) or seven cycles pass
(failed). The first form put an a21o behind the buffered reset net in front
of ``mem_ack``: trial A's branch sign-off read -0.251 ns from
``u_core_reset.sync`` to ``mem_ack`` at slow against its 2 ns budget, so
6978420 takes the reset gate out and ``mem_ack`` is the OR of the two answer
registers.

Output hold (fec4a3a). The east output registers and the canceller's output
register loaded data with their input valid while their own valid took the
reset, so rxout data changed with valid low in the reset's first cycle.
Both now load only with the valid that leaves beside them.

Tests
-----

The bench (34ea623) has two new runs, ``scramble`` and ``overflow``, and
extends ``reset_sweep`` and ``resets``; the RTL simulation of all twelve
runs takes 23.9 s. Each run with this bench, ``signoff run --only
design,bench`` at each commit:

.. list-table::
   :header-rows: 1

   * - Commit
     - scramble
     - overflow
     - reset_sweep
     - resets
   * - d110182
     - FAIL: rxout0_data = 54b5f289 at strobe J = 108, expected 059c0935
     - FAIL: rxout0_valid low at strobe J = 1, which read lane frame 242
       after the write side found the buffer full
     - FAIL: coefficient word 169 of branch 1 reads 67574efc after a write
       of 67574efc over 34bef62f that ended with SLVERR
     - FAIL: rxout0_data changed to 03c8ffcc while rxout0_valid is low during
       a core reset
   * - a9852a7
     - pass
     - FAIL
     - FAIL
     - FAIL
   * - 97559e1
     - pass
     - pass
     - FAIL
     - FAIL
   * - 3f04508
     - pass
     - pass
     - pass
     - FAIL
   * - fec4a3a
     - pass
     - pass
     - pass
     - pass

The other eight runs pass at every commit. On the mended RTL 40 seeds each
of ``scramble`` and ``overflow`` pass, and the same 40 fail at d110182. The
write sweep gives SLVERR with the old word for a reset 2 to 8 cycles after
``awvalid`` and OKAY with the new word from 9 on, for both kinds of word.
Seed 23 of ``lms`` (not a run of the bench) fails with "no directed capture
started at 180 degrees of NCO phase" on this bench and on d110182's alike, a
limit of that test's stimulus.

Runs
----

All runs at 8 threads, each in a clone of its commit with a build folder of
its own, started from an empty folder unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and start
     - What it gave
   * - A
     - 1b52270 (mends 1, 4, 2 first form, 3), flow of d110182
     - branch sign-off FAIL on slack: -0.170 ns from the TX SRAM's
       ``A_DOUT[0]`` to ``u_tx_delay_line.reference[0]`` and -0.251 ns from
       ``u_core_reset.sync`` to ``mem_ack`` at slow; stopped before the top's
       sign-off
   * - B
     - 1b52270 with the balance kept off the tree builder's delay chains,
       from A's branch placement
     - branch global route setup -0.098 ns (A: -0.165); stopped with A
   * - C1
     - eeb9617 (``mem_ack`` from its registers, balance off the delay
       chains)
     - branch SIGNOFF OPEN, 28 passed, power goal open (42.516 mW), setup
       +0.213 ns, hold +0.021 ns; the top's shift-mode ECO (13_shift_hold)
       then stopped in the detailed router, one guide-tiles worker running
       for over an hour at 14 GB after 47 antenna diodes; stopped
   * - C2
     - 6978420, from C1's branch placement (stages to detailed placement
       unchanged by eeb9617), ``make signoff RECORD=1``
     - the layout of this record, below

Run C2 was first started as ``make signoff`` at 05:12; it built the branch
from the tree on and was stopped at 06:12, during its branch sign-off and
the top's placement, to leave the cores to C1. At 07:18 ``make signoff
RECORD=1`` went on from those stages: the branch's sign-off with
``--record`` beside the top's build from ``7_resize``, then the top's
sign-off with ``--record`` and the own checks. That invocation ended with
"signoff: 12 passed, 0 failed" in 89 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial T5 (6736a00)
     - C2 (6978420)
   * - Verdict, branch
     - OPEN, power goal
     - OPEN, 28 passed, power goal
   * - Verdict, top
     - FAIL (stale pending rows, record)
     - OPEN, 28 passed, power goal and the branch's verdict
   * - Setup at slow, branch and top
     - +0.146, +0.111 ns
     - +0.073, +0.017 ns
   * - Hold at fast, branch and top (func, shift)
     - +0.023; +0.040, +0.082 ns
     - +0.028; +0.053, +0.080 ns
   * - Port register skew, top
     - 0.175 ns
     - 0.171 ns
   * - Power, branch and block
     - 42.181, 179.778 mW
     - 42.657, 181.772 mW
   * - Flat setup at slow, hold at fast
     - +0.111, +0.027 ns
     - +0.017, +0.028 ns
   * - Flat core insertion and skew at slow
     - 4.607, 0.901 ns (MISS)
     - 4.352, 0.592 ns
   * - Lane clock skew at slow, worst
     - 0.275 ns
     - 0.396 ns
   * - Placed cells, branch and top
     - 39,799, 18,275
     - 39,509, 18,529

From the run's step logs::

  ok    setup/func/slow          WNS 0.017 ns, TNS 0.000 ns (limit 0.0 ns)
  ok    hold/func/fast           WNS 0.028 ns, TNS 0.000 ns (limit 0.0 ns)
  ok    core_clk/slow skew       0.592 ns, earliest u_branch2/u_tx_delay_line.sram_wdata[19]$_SDFFCE_PN0P_/CLK (limit 0.8 ns)
  ok    netlists: seed 2, 18 starts in 9 sets, spread 0.100 core cycles (bound 1.000)
  antenna_strict: pass, 0 markers on 0 gates
  scan shift: PASS
  reset x: PASS

The flat skew meets its limit in C2 with the balance as committed at
6736a00, where T5 read 0.901 ns. The branch's tree and gate moves differ
from T5's with the new RTL (96 gates moved and 136 delay buffers in C2's
branch against 58 and 103 in C1's), and this record does not separate the
causes.

The top's shift-mode ECO pass found hold at -0.848 ns (C1) and -1.037 ns
(C2) at slow before repair (in C1 worst at ``u_branch3/lane_data[6]``), and
added 139 and 136 edge diodes beside partition input pins, so that it
routed 1,171 and 1,036 nets again. In C1 the antenna pass after that route
added 47 diodes, and the next detailed route left 93 violations after its
second iteration and then ran one guide-tiles worker for over an hour,
growing from 11.6 to 14 GB; C2's route of the same step (49 diodes)
finished in its third iteration.

Mutants drew the same scores as release 1.2's run (branch 26 of 30 and 18
of 20, top 29 of 30 and 14 of 20). The top's survivors include the reset
value of ``u_elastic_buffer.released_lane_delayed`` (mutant 94, control),
which acts for one lane clock after a reset; whether it survived before the
mends was not run.

What failed or went unchecked
-----------------------------

- The power goals of both levels stay open and in ``signoff/pending``
  (branch 42.657 mW against 40.0, block 181.772 mW against 175); the power
  work is deferred.
- ``signoff run --release``, ``make handoff`` and ``make power-report`` were
  not run on 6978420.
- The balance kept off the tree builder's delay chains (eeb9617) was not
  judged: C1 stopped before its flat timing, and ca7a4fa takes it back.
- The flow has no time-out for a detailed route that stalls as C1's did.
- The top's setup slack is +0.017 ns, below the ECO's 0.15 ns margin.
- The tests were shown to fail at each commit before their mends on the RTL
  only; the netlists of those commits were not built.
