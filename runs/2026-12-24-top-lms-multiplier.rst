LMS updater multiply in two steps
=================================

The top missed setup by 1.32 ns after placement, and every path worse than
-0.1 ns ran through the one-cycle 17 by 10 bit multiply of ``lms_updater``
(``partial <= factor_a * factor_b``). Its Booth tree and final adder took
50 cells, and its worst path arrived at 8.00 ns against 6.68 ns required.

We now register the multiply as two rows, ``factor_a`` by the unsigned low
five bits of ``factor_b`` and by its signed high five bits, and add the rows
in the next cycle. The product tags move through one more stage, so a sum
reaches the operand vector five cycles after its last slot instead of four.
Every pair in the tap and linear schedules that reads a new vector part had
one cycle to spare, so the schedule stays as it was. Only the drain at the end
of each pass and the weight addition wait one cycle more, which adds 2 (2 K +
1) cycles to an update, 14 cycles at K = 3 (51,341 to 51,355 cycles after the
capture).

The first run with the split multiply showed the next path behind it, the
32-bit phase add ``phase <= phase + update_step``, a ripple chain of 44 cells
at -0.42 ns. The NCO samples the phase only with ``units_start``, at most
once per entry, so we add the lower 16 bits at ``units_start`` and the upper
16 bits with the registered carry one cycle later.

::

   before   core_clk -1.32  u_lms_updater.factor_b[1] -> u_lms_updater.partial[25]
   run 1    core_clk -0.42  u_lms_updater.update_step[0] -> u_lms_updater.phase[31]
   run 2    core_clk -0.02  u_lms_updater.factor_b[2] -> u_lms_updater.low_row[20]
   run 2    core_clk  0.02  u_lms_updater.u_phasor.stage[4] -> u_lms_updater.u_phasor.unit_z[0][34]
   run 2    core_clk  0.10  u_lms_updater.u_cordic.stage[6] -> ...

   run 1    [INFO RSZ-0094] Found 30 endpoints with setup violations.
            [WARNING RSZ-0062] Unable to repair all setup violations.
   run 2    [INFO RSZ-0094] Found 5 endpoints with setup violations.
            final WNS 0.003 after resizing, -0.016 after detailed placement

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - one-cycle multiply
     - detailed placement
     - -1.323
     - -9.710
     - 0.089
     - 16,005
     - 1,506
     - 224,234
   * - two-step multiply
     - detailed placement
     - -0.415
     - -1.304
     - 0.088
     - 16,412
     - 1,558
     - 230,189
   * - two-step multiply and phase add
     - detailed placement
     - -0.016
     - -0.016
     - 0.089
     - 16,368
     - 1,559
     - 228,979

The updater's unit testbench passed at K = 3 to 6 in Verilator and Icarus,
on the LMS cases in tests/cases and on 40 random cases a K from the
reference model, with a reset in mid-update in each run. The Icarus check
that no control output is unknown after reset passed, and Verilator lint
with ``-Wall`` is clean at the default K.

The low row is the weak stage. It came out of global placement at -1.10 ns,
and the resizer brought it to +0.003 ns by upsizing, while the high row of
the same form has 1.02 ns to spare. If routing or the clock tree takes that
back, the low row can be split once more, into three rows of 4, 3 and 3 bits
summed in the existing second step, which has 1.9 ns of slack. Timing is at
placement with ideal clocks. The top was placed against the branch views
already built, which are older than the latest branch RTL, so we ran
``make top`` with make's ``-o`` on the branch's stage files and views to keep
the branch from being rebuilt, and the branch pins were not timed against
that RTL. Clock tree,
routing and flat timing across the hierarchy are still unchecked.
