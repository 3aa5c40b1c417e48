context-place-2: context partition after the loop restructure
=============================================================

The C3 loop now registers the updated word, the old word and the check flags separately and decides the
request in C4, and C2 computes everything that does not depend on the forwarded word (fragment ends,
window needs, key compares against each forwarding source). CQ_DEPTH was set to 8, the legal setting
nearest the 18,000-cell estimate. Synthesis gave 29,132 cells, placement 28,517 with 6,063 flops, and the
partition shrank to 79.38 x 129.06 um at the same 54% start utilization.

Repair after global placement took the worst slack from -83 ps to +1.4 ps. Detailed placement left -6.1 ps,
within the 44 ps allowed at this stage.

.. code-block:: text

   0* | ... |  -83.162 | -4676.4 | -2903.1 | 70 | g_subbank\[1\].u_pipeline/s3_all_no_pages$_DFF_P_/D
   final | ... | 1.381 | -3560.0 | 0.0 | 0 | g_subbank\[0\].u_pipeline/egress\[16\]$_DFF_P_/D

   slack  depth  startpoint                                  endpoint
   -6.1   20     g_subbank[0].u_pipeline/s3_first_past_total  g_subbank[0].u_pipeline/s3_first_past_total
   -2.2   24     g_subbank[0].u_pipeline/s3_strip_fails       g_subbank[0].u_pipeline/egress[16]
   -0.3   21     g_subbank[0].u_pipeline/s3_valid             g_subbank[1].u_pipeline/s3_first_no_pages

The remaining misses are C4 verdict paths of 20 to 24 cells, which clock tree skew and the post-tree repair
are expected to settle. The repair buffers of this run were first left off the supply nets; the placed
database gate found 2,570 unconnected supply pins, and the flow now runs global_connect after repair. The
rerun gave the same timing.

.. list-table::
   :header-rows: 1

   * - figure
     - context-place-1
     - context-place-2
   * - CQ_DEPTH
     - 16
     - 8
   * - cells placed
     - 35,938
     - 28,517
   * - die
     - 79.38 x 146.07 um
     - 79.38 x 129.06 um
   * - utilization
     - 54.0%
     - 53.45%
   * - setup WNS / TNS
     - -163.4 ps / -27.6 ns
     - -6.1 ps / -0.019 ns
   * - hold WNS (ideal clocks)
     - -12.2 ps
     - -12.2 ps

.. image:: context-place-4.png
   :width: 240
