=============
Design review
=============

The plan was read against the requirements alone before design work. Each
case below was worked
through on the plan's numbers and fails as stated; the fix is in the design
specification. A second set of cases (R9 to R14) came from a later reading
of the plan and the requirements. The last column names the bench run, flow
step or script that covers the case. Figures in it are from the run record
"Third pass: the top's ECO, the mem_ack budget, antennas at the branch edge",
called the third pass here, in which both levels passed sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The LMS updater assumed an NCO phase of 0. At a 5 MHz offset the phase
       moves 58.6 degrees a sample, and a capture at 180 degrees drives the
       weights the wrong way. Entry 0 also had no previous reference for the
       tap-1 terms.
     - serious
     - The capture latches the NCO phase and the reference before entry 0,
       and the updater regenerates every entry's phase from it and the step.
     - bench run ``lms`` (non-zero offset, random arming, 180 degrees at entry
       0, residual falls at every update)
   * - R2
     - Releasing at the first multiframe boundary after the last lane is seen
       overflowed the earliest lane's 16 words for most link delays, and a
       synchronizer resolving one cycle later moved the latency by a whole
       multiframe.
     - serious
     - The release comes at a programmable offset RBD after a SYSREF-aligned
       LMFC boundary, arrival times are reported, and a late lane raises
       ``lane_late`` instead of slipping.
     - bench run ``restarts`` (skews 0 to 6 words, drawn clock phases, drift
       between restarts, a lane within one cycle of the release)
   * - R3
     - A reset of one domain alone corrupted another: a cfg reset cleared
       half of a bridge address, a core reset hit SRAM address flip-flops in
       their setup window, and a lane reset cleared a Gray pointer in one step
       so that the core read words that were never written.
     - serious
     - Every domain uses a reset synchronized on assertion and release;
       registers read by another domain hold through their own reset; a reset
       of either side of an elastic buffer clears both pointers.
     - bench run ``resets``
   * - R4
     - With every flip-flop on a chain, shifting a 0 through a reset
       synchronizer reset the whole core domain for a cycle.
     - serious
     - Under ``scan_mode`` every ``reset_sync`` output follows its pin.
     - ``scripts/scan_shift``, the scan shift simulation at the top, which
       passed in the third pass with 28 chains traced, 122 items and no miss
   * - R5
     - At a set switch the tap-1 terms of one sample used the old thresholds
       and the new weights.
     - serious
     - Each sample carries its bank, and both taps' terms are formed in one
       slot with that sample's thresholds.
     - bench run ``switches`` (a switch every 7 samples, every output against
       the model)
   * - R6
     - The branch strip had no area margin at K = 4 and was too small at
       K = 6.
     - serious
     - The outline is derived from the synthesis at K = 3 with scan
       flip-flops at 52% utilization and fixed in the floorplan settings
       (branch 2804.64 x 540.54 um, top 3430.56 x 2286.90 um), as the design
       specification gives under Floorplan.
     - run record "First full-size synthesis: K and the outline";
       ``scripts/check_floorplan.tcl`` in CI and at sign-off, which read a
       start utilization of 52.0% in the third pass
   * - R7
     - The core clock path of about 4.4 mm could exceed 5.1 ns of insertion.
     - serious
     - Budget of 2.0 ns in the top trunk and 2.3 ns in the branch, with the
       clock pin at the west side of the east column.
     - ``scripts/flat_timing`` across both levels. In the third pass the
       core insertion was 3.595 ns at slow against 5.1 ns, the skew 0.502 ns
       at slow and 0.247 ns at fast against 0.8 ns, and the lane clock skew
       at most 0.112 ns against 0.5 ns.
   * - R8
     - There was no room for the TX reference port buffers west of the
       strips.
     - minor
     - 30 um west margin and 20 um north and south margins, 30.24 um and
       22.68 um on the grid.
     - top floorplan and ``scripts/check_floorplan.tcl``, which passed in
       the third pass
   * - R9
     - JESD204B character replacement was never undone, so a frame whose last
       octet repeats the previous frame's left as /F/ (0xFC), an error of
       199 LSB; with scrambling no unit descrambled.
     - serious
     - The lane receiver restores /F/ and /A/ from the previous frame, or
       takes them as 0xFC and 0x7C when scrambled, and descrambles with
       1 + x^14 + x^15 when ``LINK_CTRL.scramble`` is set.
     - bench run ``lane``
   * - R10
     - A delay counted back from the newest stored TX sample repeats and drops
       samples for some phases of ``txref_valid`` against the strobe.
     - serious
     - TX samples are numbered from the LMFC and each strobe reads by number;
       the delay is at least 2.
     - bench run ``txphase`` (all nine phases at D = 2)
   * - R11
     - A synchronous reset of SRAM controls driven by an asynchronously
       asserted reset can still capture a mixed address.
     - serious
     - Assertion is synchronized too, in ``reset_sync``; no register has an
       asynchronous reset.
     - bench run ``resets``; the crossing check on the reset pins
   * - R12
     - A flag telling the core that cfg is in reset arrives after the core has
       already taken a half-cleared request or setting.
     - serious
     - The static settings are untouched by a cfg reset and cleared by the
       core reset instead. The bridge's request registers and its core side's
       answer are cleared together, only while both resets are asserted.
     - bench runs ``resets`` (cfg reset in each cycle of a bridge write) and
       ``reset_sweep`` (cfg reset across the end of a core reset)
   * - R13
     - One missing lane word shifted a branch for good without an error, and
       later an empty buffer sent old words out as valid.
     - serious
     - After alignment the write pointer advances every lane clock and the
       missing word is written marked invalid; underflow and overflow raise
       errors and drop the branch out of release.
     - bench run ``lane`` (missing word)
   * - R14
     - Core port budgets referred to the clock pin cannot hold with about
       3.9 ns of insertion.
     - serious
     - The core and cfg budgets count from the mean clock arrival at the
       block's registers, and the integration notes give the insertion that
       the chip's tree must match per corner.
     - sign-off timing (port budgets at the mean arrival), SIGNOFF PASS at
       both levels in the third pass
