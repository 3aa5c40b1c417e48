context-place-1: first placement of the context partition
=========================================================

The context partition was placed from its first full synthesis: 36,282 instances with 6,617 registers and
4,681 um2 of cells, twice the planned cell count. At the planned width of 68 um a start utilization of 54%
would have made the partition 167 um tall and the die about 1.3:1, so the partition was widened to 78.3 um.
That gives a core of 78.30 x 144.99 um and keeps the die near 1.7:1 (about 392 x 231 um with the context
row, the gather below it and the planned bands). The gather takes the row's width, 346.46 um.

The two macros of each sub-bank are stacked in the north corners with their pins toward the middle, where
the two C1 to C5 pipelines are placed. The soft keep-outs on the macro pin edges replaced partial
blockages, because the detailed placer treated a partial blockage as hard and reported the endcaps under it
as outside any row (DPL-0004, 322 cells, seen on the development netlist).

Placed timing at the slow corner misses the target by about 120 ps. Timing repair after global placement
took the worst slack from -484 ps to -158 ps, and detailed placement left -163 ps.

.. code-block:: text

   0* | ... | -484.000 | -44654.6 | -98312.5 | 372 | g_subbank\[1\].u_pipeline/alloc_mask\[0\]$_SDFF_PN0_/
   final | ... | -158.433 | -5284.9 | -25266.6 | 337 | g_subbank\[1\].u_pipeline/s3_word\[122\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 79.38 x 146.07 um
   * - cells (without taps)
     - 35,938, of which 6,657 sequential
   * - cell area
     - 4,682 um2
   * - utilization (cells and macros over the core)
     - 54.0%
   * - setup WNS / TNS
     - -163.4 ps / -27.6 ns
   * - hold WNS (ideal clocks)
     - -12.2 ps

The failing endpoints are in the sub-bank pipelines: the page allocation mask feeding C3, and the word
assembled for the SRAM write. Both need a shorter path in the RTL, which the list in the next run's
worst-path report names. The instance count is over the partition's locked ceiling of 36,000. The per-path
report of this run stopped on a scripting fault before the picture was taken; both were added to the flow
afterwards.
