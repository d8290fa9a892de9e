Landing check from a clean clone
================================

We cloned commit 853d005 into an empty folder and ran ``make ci``, then
``make top`` and ``make images``, at 8 threads. The whole sequence took
6 minutes 46 seconds. The landing checks gave 7 passed and 0 failed: the
model's tests, ``signoff run --only lock,design,bench`` at both levels, the
branch through scan stitching, the floorplan and scan check, and the early
sign-off run at both levels.

Both levels now meet setup at placement. The branch gained the last port
register (the scramble setting), and nothing else in its RTL changed since
the placement record.

::

   pimc_branch  setup_wns_slow_ns  0.024   hold_wns_fast_ns  -0.217
   pimc_top     setup_wns_slow_ns  0.060   hold_wns_fast_ns   0.089

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Cells
     - Cell area (um2)
     - Utilization
   * - branch
     - 0.024
     - 0.000
     - -0.217
     - 38,093
     - 619,168
     - 54.9%
   * - top
     - 0.060
     - 0.000
     - 0.089
     - 16,340
     - 228,836
     - 80.1%

Clocks are ideal and parasitics are placement estimates. Hold is repaired
only in the clock-tree stage, which this run did not reach. The branch's
abstract and timing views that the top used come from the same placed
branch, so the top's figures rest on an abstract.
