First full-size synthesis: K and the outline
============================================

The first synthesis of the whole branch (``make synth-sweep``, flow synthesis
to the slow library, before scan replacement) came out at about twice the
planned 18,000 cells at every accepted K. Cells are counted without
synthesis buffers; the area with scan counts each flip-flop with its scan
twin.

.. list-table::
   :header-rows: 1

   * - K
     - Cells
     - Flip-flops
     - Cell area with scan (mm2)
     - Core at 52% (mm2)
   * - 3
     - 33,484
     - 4,972
     - 0.581
     - 1.49
   * - 4
     - 35,236
     - 5,213
     - 0.613
     - 1.55
   * - 5
     - 37,467
     - 5,456
     - 0.649
     - 1.62
   * - 6
     - 39,418
     - 5,696
     - 0.682
     - 1.68

K = 3 comes nearest the estimate, so we chose it (``pimc_config::THRESHOLDS``).
The count is still far off, and the reasons are in the datapath: the
estimate pipeline alone (CORDIC, threshold bank, FIR bank, NCO and
canceller) is about 24,200 cells at K = 3, of which the partial-product arrays
of the K + 4 multipliers take about a third of the area and flip-flops
another third. The plan counted 8 to 10 multipliers of about 11,500 um2 but
no pipeline registers for them. A single-cycle 16x16 product does not fit
7.2 ns at the slow corner, so each multiplier is built from registered 16x8
rows. The canceller's queue of eight estimates with their capture tags adds
816 flip-flops.

The core flip-flops (about 4,500) did not fit four chains of 1,024, so the
branch now has five core chains and one lane chain.

Outline
-------

The floorplan script (``flow/pimc_branch.floorplan.tcl``) draws the strip
from the synthesized area. With the branch registers added at the ports the
K = 3 synthesis gives 576,613 um2 of cells with scan and 192,158 um2 of SRAM,
so the core is 1.478 mm2 at 52%. The strip height h follows from the top's
3:2 outline: four strips, three 30 um channels and the 20 um north and south
margins make the top's height, and its width is 1.5 times that, less the
30 um west margin and the 600 um east column. That gives a branch die of
2785.92 x 540.54 um and a top die of 3430.56 x 2286.90 um (7.85 mm2),
against 2865 x 1910 um in the plan.

::

   cells_without_buffers  32455
   cell_area_scan_um2     576613
   macro_area_um2         192158
   core_at_52pct_mm2      1.478

The sweep figures come from the RTL as of the first synthesis; the outline
figures from the synthesis of commit a2feeeb.
