Branch clock tree and routing
=============================

The branch now goes on from detailed placement through the clock tree, global
routing and detailed routing, one OpenROAD script a stage (``cts.tcl``,
``global_route.tcl``, ``detail_route.tcl``) with its settings in the branch's
settings file. The tree is built for ``core_clk`` and ``lane_clk`` with leaf
clusters of eight, the kit's fanout limit, from ``sg13g2_buf_2`` to
``sg13g2_buf_8`` with a ``sg13g2_buf_16`` at the root. The constraints are then
read again with the tree in place, so that the port delays count from the
mean register arrival, and setup and hold are repaired at both corners with a
hold margin of 0.05 ns. The run below was made with ``make branch-route
THREADS=8`` in a build folder of its own, from synthesis of the current RTL,
and took 18.5 minutes.

Clock insertion
---------------

The first tree placed a buffer every 100 um and estimated its wires with the
platform's average clock resistance. Its core tree took 3.2 ns at the slow
corner against the 2.3 ns that the plan gives the branch. The clock enters at
the east edge and crosses the 2.8 mm strip, and the path to a register in the
NCO showed a chain of 18 buffers of about 0.13 ns each, most of them
repeaters along the trunk, so the buffer pitch and not the depth of the
clusters set the insertion.

::

   0.47 ^ wire13175/X (sg13g2_buf_16)
   0.91 ^ delaybuf_54_core_clk/X (sg13g2_buf_16)
   1.80 ^ clkbuf_1_1_4_core_clk_regs/X (sg13g2_buf_8)
   2.91 ^ clkbuf_leaf_173_core_clk_regs/X (sg13g2_buf_8)
   2.92 ^ u_nco.product_stage[2]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)

A buffer every 200 um brought the insertion to 2.8 ns. Metal4 and Metal5 have
about a quarter of the average layer's resistance, and they are 13% and 21%
used at global routing, so the trees are now built for Metal4 wires and the
clock nets are routed on those two layers only. That took the insertion to
2.28 ns at global routing, inside the budget.

Timing at global routing
------------------------

At global routing the core paths read about 0.8 ns worse than with placement
parasitics after the tree. The misses were spread over the multiplier and
phasor datapaths of ``nco`` and ``fir_bank``, 30 cells deep, with no one
long wire. Global routing now repairs setup by sizing only, as the earlier
stages do, and then hold, inside an incremental route. That took the core
clock from -0.58 to -0.02 ns, with 253 cells sized up and 8
hold buffers.

::

   [INFO RSZ-0094] Found 128 endpoints with setup violations.
   [INFO RSZ-0051] Resized 253 instances: 253 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.

Global routing has no overflow. Metal2 is 60% used and Metal3 56%, after
their adjustments of 0.65 and 0.5. Antenna repair took two rounds, with 22
jumpers and 31 diodes.

.. list-table::
   :header-rows: 1

   * - Tree
     - Stage
     - Core WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Core insertion, slow (ns)
     - Core skew, slow (ns)
   * - 100 um, average wires
     - clock tree
     - 0.01
     - -1.451
     - 0.050
     - 3.22
     - 0.73
   * - 100 um, average wires
     - global routing
     - -0.82
     - -58.121
     - -0.036
     - 3.01
     - 0.88
   * - 200 um, average wires
     - global routing
     - -0.56
     - -26.461
     - -0.023
     - 2.74
     - 0.70
   * - 200 um, Metal4 and Metal5
     - global routing
     - -0.58
     - -27.020
     - -0.051
     - 2.28
     - 0.55
   * - 200 um, Metal4 and Metal5, repair
     - global routing
     - -0.02
     - -0.682
     - 0.051
     - 2.28
     - 0.55

The TNS includes the one crossing path below. Skew here is the spread of the
register clock arrivals (``report_clock_latency``); ``report_clock_skew``
reads 1.39 ns, because it takes the clock gates' pins and the uncertainty
into account.

Clock trees at global routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Budget (ns)
   * - ``core_clk``
     - slow
     - 1.74 to 2.28
     - 0.55
     - 2.3
   * - ``core_clk``
     - fast
     - 0.79 to 1.03
     - 0.25
     -
   * - ``lane_clk``
     - slow
     - 0.98 to 1.19
     - 0.22
     - 1.5
   * - ``lane_clk``
     - fast
     - 0.43 to 0.52
     - 0.09
     -

The scramble enable
-------------------

One path fails at every stage after the tree, by 0.65 ns at global routing.
``ctl_scramble_enable`` goes from its pin straight into the lane clock
synchronizer, and the crossing is bounded to 5 ns without the clock trees.
The port's input delay of 3.0 ns counts from the mean register arrival,
though, and ``-ignore_clock_latency`` does not remove the reference pin's
2.2 ns of insertion, so the path starts at 5.2 ns.

::

   3.00    5.17 v input external delay
   0.12    5.31 v input11928/X (sg13g2_buf_8)
   5.00    5.00   max_delay
  -0.34    4.66   library setup time
                 -0.65 slack (VIOLATED)

Sign-off reads the same constraints after the tree and will see the same
miss. We changed nothing here, since the fix lies in the RTL or the
constraints. Registering ``ctl_scramble_enable`` at the branch pin, as the
other ``ctl_*`` ports are, makes the crossing start at a core register, where
the existing bound covers it.

Detailed routing
----------------

The router converged in seven passes and 9 minutes on 8 threads, from
10,676 markers after the first pass to none. Metal2 carries 498 mm of wire,
Metal3 786 mm, Metal4 226 mm and Metal5 496 mm.

::

   [INFO DRT-0199]   Number of violations = 10676.
   [INFO DRT-0199]   Number of violations = 1938.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 4 net violations.

Four nets were then over the kit's cumulative antenna ratio of 200, at 207,
220, 225 and 373, although global routing had met it. The stage now checks
the antennas after routing, adds diodes where a net is over and routes
again, up to three rounds.

One round was enough. It added four diodes, and the router cleared the 51
markers around them in 2 minutes. The stage took 14.6 minutes in all,
with fill and the routed DEF and netlist.

::

   [INFO GRT-0015] Inserted 4 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   router_violations      0
   [INFO DPL-0001] Placed 63951 filler instances.

The routed branch has 39,832 cells without fill (35 of them diodes) and
674,567 um2 of cell area, against 37,948 cells after placement. The
``repair_antennas`` call after routing warns that it should run a single
iteration there (GRT-0121); it did, since one was enough.

We extracted the routed database by hand, outside make, with OpenRCX and the
platform's rules (one set for both corners). The routed branch meets setup on the core clock by
0.30 ns, better than the -0.02 ns that global routing gave, and hold at the
fast corner by 0.015 ns. The core tree's insertion grew to 2.38 ns at the
slow corner (2.41 ns on the falling edge), 0.08 ns over the budget, with a
skew of 0.58 ns. The lane tree took 0.97 to 1.21 ns against its 1.5 ns, with
0.24 ns of skew, and at the fast corner the core tree took 0.83 to 1.09 ns.
These figures are from the database after the antenna round, which is the
one that make writes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Core WNS, slow (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Core insertion, slow (ns)
     - Overflow
     - DRC markers
     - Run time
   * - clock tree
     - -0.890
     - 0.24
     - -0.890
     - 0.051
     - 2.52
     - 
     - 
     - 49 s
   * - global routing
     - -0.655
     - -0.02
     - -0.682
     - 0.051
     - 2.28
     - 0
     - 
     - 68 s
   * - detailed routing, extracted
     - -0.723
     - 0.30
     - -0.723
     - 0.015
     - 2.38
     - 
     - 0
     - 14.6 min

The setup WNS of every stage is the scramble enable path.

On the routed tree a late register in ``canceller`` gets the clock at
2.33 ns: 0.35 ns through the pin and its buffer, 0.34 ns through three
balancing buffers at the root of the register tree and 1.5 ns through the
register tree. The balancing buffers wait for the 42 clock gates and 3 SRAMs
on the other branch of the root, and a tree built with
``-no_insertion_delay`` to leave them out reached 2.97 ns with 1.26 ns of
skew, so we kept the balanced tree. The next step is to give the clock gates
and SRAMs a shorter tree of their own, so that the register tree needs no
balancing buffers.

What was not run
----------------

Timing was judged with the flow's own parasitics only, and the routed
timing comes from the extraction by hand above. Sign-off, LVS, the
GDS and the antenna check of the stricter deck were not run. The branch views
for the top still come from the placed database. The top's own stages after
placement were not run, and the new stages read settings that only the
branch's settings file defines so far.
