Top placement with the registered branch ports
==============================================

An earlier trial placement of the top at K = 4 missed setup by 3.91 ns, on
paths from the cfg registers into the branches' ``ctl_*`` and ``mem_*`` pins
and on to the logic behind them. With the branch views from the branch run of
the same day, every branch pin now meets at the top. The worst of them is
``u_branch3/mem_wdata[27]``, with 1.65 ns to spare.

The first run with the new branch views still missed by 2.22 ns, all of it
inside the LMS updater. Its worst path held a chain of 35 ``sg13g2_buf_1``
cells that ``repair_timing`` had inserted while rebuffering, and the database
had 176 such cells, 92 of them fed by another. We took buffering out of
``repair_timing`` in the resize stage, and the same netlist then came to
-1.32 ns.

::

   [INFO RSZ-0094] Found 31 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   setup_wns_slow_ns      -1.323
   setup_tns_slow_ns      -9.710

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Cells
     - Cell area (um2)
     - Utilization
   * - with rebuffering
     - detailed placement
     - -2.224
     - -20.234
     - 0.089
     - 16,168
     - 225,490
     - 80.1%
   * - without rebuffering
     - detailed placement
     - -1.323
     - -9.710
     - 0.089
     - 16,005
     - 224,234
     - 80.1%

The top still misses, and the cause is in the RTL of ``lms_updater``, which
this change did not touch. Its 17 by 10 bit multiply (``partial <= factor_a *
factor_b``) has one cycle, and the Booth tree and final adder take 50 cells.
Every path under -0.1 ns is in it:

::

   core_clk -1.32  u_lms_updater.factor_b[1] -> u_lms_updater.partial[25]  50 cells, arrival 8.00 ns, required 6.68 ns
   core_clk -1.22  u_lms_updater.factor_b[1] -> u_lms_updater.partial[24]  48 cells
   core_clk -1.12  u_lms_updater.factor_b[3] -> u_lms_updater.partial[23]  49 cells
   core_clk -0.03  u_lms_updater.u_cordic.stage[1] -> u_lms_updater.u_cordic.unit_u[0][17]  39 cells

Splitting that multiply into registered partial products, as the datapath
does, should bring the top within the 0.36 ns of the target. Timing is at
placement with ideal clocks and the branches' ideal-clock views, so the clock
tree and flat timing across the hierarchy are still unchecked. Utilization
counts the four branches; the top's own rows are 18% full.
