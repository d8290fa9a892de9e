Clock balance and ECO order: trial runs after release 1.2's run
================================================================

This record gives the trial runs that follow the release run of 405de77
(run record "Release 1.2: clock gating at the sample cadence, trees sized
for their load, a hand-off that stands alone"), in which the top missed
setup by 1.796 ns and its port register skew, flat timing read a core skew
of 1.398 ns at slow, the kit's antenna deck read strictly marked four
gates, and the hand-off's clock-pin check failed. Each trial ran at 8
threads from a copy of the working tree into a build folder of its own,
starting from the release run's branch stages up to detailed placement, so
that synthesis, floorplan and placement are those of 405de77. None of
them is a release run.

Causes
------

Branch skew. The release run's routed branch had its register clock
arrivals at slow from 1.966 to 2.698 ns (0.732 ns; read with OpenSTA on the
sign-off's extraction, late rising edge). The ungated registers lay from
1.966 to 2.366 ns with their median at 2.234 ns; the registers behind the
gates lay up to 0.46 ns after that median. The tree builder builds the tree
below each gate apart and hangs the gate on its parent's tree like a
register, so that a gate hung at the leaves came a gate and a subtree
(0.42 to 0.64 ns) after the registers beside it; the gates that its own
balancer took higher came early. The latest were copies of gates that the
tree stage adds for registers more than 300 um apart
(``u_canceller.g_entry[*].u_tag_gate_3``, ``u_capture_buffer.u_latch_gate_1``),
whose clock inputs hung on leaves of the gates' tree at 2.16 ns against
1.61 ns for others.

Top against branches. In the top, the branches' clock pins were reached at
1.349 to 1.740 ns and the top's own registers at 4.09 to 4.57 ns. The tree
builder balances a partition's clock pin to the latest register that its
view gives (2.333 ns at slow), not to the mean (2.27 ns), and the four
pins spread by 0.39 ns, so that the branches' registers came 0.3 to 0.7 ns
before the top's. Flat timing's skew was the sum.

Port registers. The top's east output registers load with their branch's
valid, so synthesis put them behind clock gates, and those gates hung
high in the tree: 0.704 ns before the mean of the other port registers.

Top setup. The release run's shift-mode hold pass at 0.3 ns margin put
2,134 hold buffers in, delay cells on functional nets among them; the
functional pass after it started from -1.986 ns and strung 38 rebuffer
cells on one path.

Antennas. The four strict markers sat on hold buffers of that shift pass
on nets that a branch drives. Each buffer took over the net's gate, whose
edge diode stayed on the branch net up to 330 um away, while the net's
count of diodes asked for no new one. check_antennas reads those nets as
protected (the branch abstract gives the driver's diffusion to the Metal3
pin, which inside the branch the driver reaches through Metal4 or Metal5
only).

Changes
-------

- Clock gates balanced after the tree (``flow/cts.tcl``,
  ``balance_clock_gates``): a gate whose registers' mean lies later than
  0.08 ns after the ungated median less 0.12 ns moves to the latest node
  of the ungated tree within 400 um that brings it nearer, with at most two
  more loads on that node; a gate or an ungated leaf more than 0.12 ns
  early gets ``sg13g2_buf_2`` buffers at its clock input. The 0.12 ns is
  what routing added to the gated trees against the ungated median in the
  release run (mean 0.120 ns, standard deviation 0.052 ns over its gates,
  from the tree stage's estimate to the routed extraction).
- Branch clock pins aligned (``align_block_clock_pins``): the view stage
  writes each clock's mean register arrival per corner beside the view
  (``views/pimc_branch_CORNER.clock_latency``), and the top delays each
  branch clock pin until that mean sits 0.1 ns before its own ungated
  registers' median.
- ECO order at the top: the shift pass is back at 0.1 ns, two functional
  passes follow it, then a last shift pass at 0.05 ns. New rebuffer cells
  in series eight deep or more are taken out. A setup repair that stops
  on a stale global route (RSZ-0074) goes on without buffering.
- Edge diodes: each gate on a net that a partition drives gets a diode of
  its own within 30 um (``flow/antennas.tcl``).
- Branch views made at 0.11, 0.07 and 0.045 ns of clock edge (slow,
  typical, fast), above what the release run's top delivered.

Trials
------

T1 kept the release run's routed branch (views made again at the new
edge) and built the top with the changes above, with one functional pass
after the shift pass. T2 built the branch from the release run's placement
with the gate balance; T3 built the top on T2's branch. T4 built the
branch with the tap choice as above (in T2 a late gate moved only to a
node within 0.08 ns of what it needed, and within 250 um); T5 built the
top on T4's branch with the ECO order above.

Three tries of the gate balance went before T2's. The first inserted its
delay buffers as soon as it had read each gate, on nets that moves in the
same round had changed under the estimate, and stopped with EST-0104
(inconsistent parasitics); the balance now reads every arrival first,
then moves, estimates again, and then inserts. The second took the latest
node before what a gate needed, however early: a gate then landed up to
1.3 ns early in the next round, and the tree stage's worst offset grew
from 0.34 to 1.32 ns; it was stopped at detailed routing. A first T1 run
stopped at the end of its tree stage because its script was edited while
it ran; from then on each trial ran from a copy of the tree.

The functional pass after the shift pass stopped with RSZ-0074 in T1 and
T3; T1's pass was run again with the fallback (the log then reads "setup
repair stopped on a stale global route").

Branch register clock arrivals at slow (late rising edge, ns), read with
OpenSTA on each routed branch (the release run's on the sign-off's
extraction, the trials' on the flow's own):

=====================  ==============  =============  ==============
Run                    earliest        latest         1st to 99th
=====================  ==============  =============  ==============
405de77, release run   1.966           2.698          2.084 to 2.681
T2                     1.997           2.697          2.063 to 2.639
T4                     2.002           2.669          2.088 to 2.594
=====================  ==============  =============  ==============

In T4 the gated trees still moved 0.16 ns later from the tree stage's
estimate to the routed extraction for the canceller's gate copies, more
than the 0.12 ns allowed for, so these come last (up to 0.30 ns after the
ungated median).

Top and flat figures at slow:

=============================  ============  ============  ============  ============
Figure                         405de77       T1            T3            T5
=============================  ============  ============  ============  ============
Top setup, func (sign-off)     -1.796 ns     -0.0076 ns    -0.0086 ns    +0.111 ns
Port register skew, core_clk   0.704 ns      passes        passes        0.175 ns
Flat core skew, slow           1.398 ns      0.818 ns      0.757 ns      0.901 ns
Flat core skew, fast           0.643 ns      not read      0.408 ns      0.901 nsF
Flat setup, slow               -1.796 ns     -0.008 ns     -0.009 ns     +0.111 ns
Flat lane skew, worst          0.187 ns      0.185 ns      0.333 ns      0.275 ns
Top's own power                11.142 mW     not read      11.043 mW     11.055 mW
=============================  ============  ============  ============  ============

T1's top sign-off ran with no branch sign-off beside it (its LVS errs on
the branch macro for that reason), and its slack, clocks and power are
quoted; T3's ran slack, clocks, power, electrical and antenna. T1's and
T3's flat runs read the trial's own top extraction and, for T1, the
release run's branch sign-off extraction, for T3 the branch's own flow
extraction. T5's figures are from ``make signoff`` (without RECORD) on its
build, which ran both sign-offs and every own check on their own
extractions. T1 and T3 left one LMS
updater endpoint short after one functional pass, whose repair read
+0.128 and +0.113 ns on its estimate; hence the second functional pass.

Power. T2's branch read 41.911 mW on the sign-off's power check (41.891 mW
in the release run): the balance's 12 to 62 delay buffers cost little, and
the power goals stay open.

T5 in full
----------

``make signoff`` on T5's build (the branch of T4, the top built on it;
flow, constraints and RTL those of 6736a00), at 8 threads:

- ``pimc_branch``: SIGNOFF OPEN, 29 checks passed, only the power goal
  open (42.181 mW). Setup +0.146 ns at slow, hold +0.023 ns at fast,
  port register skew 0.214 ns, IR drop 0.044%, DRC and LVS clean, record
  within its tolerances of the release run of 405de77.
- ``pimc_top``: setup +0.111 ns at slow, hold +0.040 ns (func) and
  +0.082 ns (shift) at fast, port register skew 0.175 ns (core) and
  0.073 ns (cfg), power 179.778 mW (the top's own 11.055 mW), 18,275
  placed cells (20,949 at 405de77, with fewer hold buffers). The verdict
  read FAIL on two ``signoff/pending`` rows under which nothing failed any
  more (setup and port skew, since removed) and on the record, whose
  figures (405de77's) the run was not asked to renew; levels and goals
  open.
- Own checks: flat timing met setup (+0.111 ns slow) and hold (+0.027 ns
  fast) in both modes and every Gray bus (worst spread 0.169 ns, worst
  bit 0.544 ns) but read a core skew of 0.901 ns at slow (0.329 ns at
  fast), from branch 3's ``u_fir_bank.linear_sample[15]`` to branch 1's
  capture SRAM clock at 4.607 ns; the strict antenna reading found no
  marker; scan shift (122 items), the four-state reset (176 items), the
  restart tables (spread 0.100 cycles on RTL and netlists), the floorplan
  and TopMetal2 checks passed.

The SRAMs' clocks in T4's branch come last: each SRAM hangs at the end of
a chain of the tree builder's delay buffers (seven ``sg13g2_buf_8`` ahead
of the capture SRAM), whose first node also took gates that the balance
moved there, and the capture SRAM's clock arrived at 2.669 ns against the
ungated registers' median of 2.298 ns. In T2's branch, whose balance moved
a gate only to a node within 0.08 ns of what it needed, flat skew read
0.757 ns (T3). Next: keep the tree builder's delay chains out of the taps,
and shorten a late SRAM's chain.

Power
-----

The branch's 42.181 mW in T5 is 0.29 mW over the release run's, from the
balance's buffers (clock tree and gates 8.838 against 8.534 mW). Trials of
the tree settings on 405de77's branch, each from the same placement and
read at the tree stage with the workload's activity on the synthesized
cells and ports (42.612 mW on that measure, setup +0.166 ns):

====================================================  =========  ==========
Setting                                               Power      Setup
====================================================  =========  ==========
root buffer ``sg13g2_buf_4``                          -1.11 mW   +0.055 ns (skew 0.741 ns, insertion 3.26 ns)
leaf capacitance derate 1.0                           -0.37 mW   +0.056 ns
no insertion delay (no latency delay buffers)         -1.07 mW   +0.112 ns (skew 1.000 ns)
leaf buffers sized to their load (30 and 60 fF)       -1.00 mW   routed and repaired: +0.053 ns
the same with ``sg13g2_buf_4`` inside the trees       -1.35 mW   routed: skew 0.810 ns, clock edge 0.143 ns
====================================================  =========  ==========

Leaf sizing replaced 851 leaf buffers (807 of the gated trees' buffers
drove under 40 fF) and was carried through routing and the ECO: 41.629
against 42.631 mW on the flow's own extraction, setup +0.053 ns, hold
+0.038 ns, skew 0.692 against 0.731 ns. Trial T6 added the same leaf sizing to 6736a00's branch flow (before the
gate balance, branch only; not committed) from the same placement, at 4
threads: 851 leaves resized, 133 balance buffers, and on the sign-off's
power, slack, clocks and electrical checks 41.385 mW (T5's branch:
42.181), clock tree and gates 8.087 mW, setup +0.144 ns, hold +0.029 ns,
every clock check passing; its registers' clock arrivals at slow ran from
1.989 to 2.671 ns (1st to 99th percentile 2.142 to 2.651 ns).

Of the 2,969 placement buffers (2.38 mW in ``sg13g2_buf_1``), 80% of the
power is on nets toggling 0.3 times a cycle or more, and the nets over
the kit's fanout limit of 8 need at least 1,714 of the 1,999 buffers they
have; building the buffers again after placement cost 1.02 mW more and
setup. ``repair_timing -recover_power`` saved 0.15 mW and halved setup
slack. Registers not yet gated: 98 ungated flip-flops with a synchronous
reset and an enable (0.55 mW), and 174 ungated flip-flops without an
enable whose state changes under 0.1 times a cycle (1.03 mW). Neither
RTL nor synthesis change was run.
