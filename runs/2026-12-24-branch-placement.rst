Branch placement at K = 3: port registers and repair
=====================================================

The first placement of the branch at K = 3 missed setup by 2.10 ns at the
slow corner. Almost every miss started at a port from the top column. The
static ``ctl_nco_step`` went straight into the 32-bit NCO phase adder, which
synthesis had mapped as a chain of 29 cells, behind the 3.0 ns input budget.
The memory port request (``mem_select``, ``mem_address``, ``mem_wdata``) ran
from the east pins to the TX SRAM's port registers at the west end of the
strip in one cycle, and ``mem_rdata`` came back the same way. Inside the
strip only three paths missed, by 0.52 ns at most, and the worst of them
began with a slow inverter that placement had left driving four loads.

::

   setup_wns_slow_ns      -2.099
   setup_tns_slow_ns      -25.630
   core_clk -2.10  ctl_nco_step[1] -> u_nco.phase[30]               29 cells
   core_clk -0.52  u_nco.u_phasor.stage[2] -> u_phasor.unit_y[0][17] 33 cells
   core_clk -0.27  mem_select[1] -> u_tx_delay_line.sram_wdata[25]   13 cells
   core_clk -0.07  u_branch_memory_port.register_index[0] -> mem_rdata[5]

We fixed the ports in the RTL. ``pimc_branch`` now registers
``ctl_link_enable``, ``ctl_tx_enable``, ``ctl_tx_delay`` and ``ctl_nco_step``
at its pins, with the synchronous reset and the top's reset values.
``ctl_scramble_enable`` is left alone, because it goes straight into a lane
clock synchronizer. ``branch_memory_port`` registers the request at the pins
and the acknowledge and read data before them, and holds the registered
request off from the cycle after a unit's done flag until the top's drop has
reached it. A port access now takes two cycles more, so the TX SRAM bound in
the interface specification went from four cycles to six.

In the flow, the resize stage now runs ``repair_timing -setup`` over both
corners after ``repair_design``. It runs without buffering, because on the
top it strung chains of up to 35 ``sg13g2_buf_1`` cells along the multiplier
path that it could not mend. The ties changed too. Every flip-flop of the kit
has a reset pin, which the synchronous resets leave tied high, and
``repair_tie_fanout`` gave each of the 5,124 pins its own tie cell. A short
procedure now gives each tie cell up to eight loads in the same 40 um tile,
which is the kit's fanout limit.

::

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   sg13g2_tiehi: 5124 loads on 997 tie cells
   setup_wns_slow_ns      -0.071
   setup_tns_slow_ns      -0.125

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Cells
     - Ties
     - Cell area (um2)
     - Utilization
   * - before
     - detailed placement
     - -2.099
     - -25.630
     - -0.221
     - 41,780
     - 5,299
     - 640,666
     - 57.1%
   * - after
     - detailed placement
     - -0.071
     - -0.125
     - -0.220
     - 37,948
     - 1,036
     - 618,709
     - 54.8%

The branch now lies within 5% of the period at placement. The remaining misses
are inside the estimate datapath, placement parasitics and ideal clocks:

::

   core_clk -0.07  u_fir_bank.linear_sample[1] -> u_fir_bank.u_linear.row_second[0][23]  33 cells, arrival 6.68 ns
   core_clk -0.05  u_fir_bank.linear_sample[1] -> u_fir_bank.u_linear.row_second[0][22]  33 cells
   core_clk  0.00  u_nco.u_phasor.stage[3] -> u_nco.u_phasor.unit_y[0][17]              33 cells

The valid shift registers of ``cordic``, ``nco``, ``nco_phasor`` and
``threshold_bank`` are equal, and flat synthesis merged them, so one flip-flop
(``u_nco.u_phasor.stage[3]``) drives all four units. Its paths meet, but they
are the next to watch.

Hold is not repaired at this stage. With ideal clocks the worst hold paths
end at SRAM inputs, -0.22 ns at the fast corner and -0.52 ns at the slow one. Placement was not routed, so there is no overflow or DRC
figure. The top-level testbench passes with the new RTL (sign-off bench, 9 of
9 items at the top, release to output still 5 cycles), and a scratch branch
bench matched the reference model at D = 2, 7 and 30, with a core reset in
mid access. Equivalence and gate-level simulation were not run. The ABC delay
target was tried and dropped, since ``abc -D`` has no effect with our own
script, which already maps for minimum delay.
