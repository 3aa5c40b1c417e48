context-place-5: scan flops and gather-facing pins
==================================================

The netlist is that of context-place-4. Two changes reach the placement: every flop is swapped for
the SDFH scan flop of its Vt before the core is sized, and the chains are stitched by location after
global placement. The gather-facing pins (``egr_``, ``landed_``, ``page_``) now keep to 0.50 to 0.70
of the south edge (see top-grt-2).

.. code-block:: text

   scan swap: 6055 flops swapped, 0 synchronizer stages skipped
   scan swap: cell area 3995.5 um2 before, 4436.3 um2 after
   scan stitch: 6055 flops on 8 chains of 756 to 757, 8110 um of chain wire

   slack    depth startpoint                                   endpoint
   -15.8    4     g_subbank[1].u_pipeline/pull_ret[56]$_DFF_P_ pull_ret_data[113]
   -3.5     14    u_pages/owner_tag[47]$_SDFFE_PP0P_           g_fifo[0].u_fifo.u_storage/count[1]$_SDFF_PN0_/D

The scan flops add 11% of cell area, so the core grew from 129.87 to 140.40 um to stay at 54%.
The worst paths are pull-return outputs whose registers sit away from the narrower pin span;
the clock tree stage's repair takes them up (context-route-1). The floorplan check (38 items), the
placed-database gate, the early sign-off and the shift simulation of all eight chains pass.

.. list-table::
   :header-rows: 1

   * - figure
     - context-place-4
     - context-place-5
   * - die
     - 79.38 x 129.87 um
     - 79.38 x 140.40 um
   * - placed cells, cell area
     - 29,015, 3,962 um2
     - 29,175, 4,420 um2
   * - start utilization
     - 53.6%
     - 53.8%
   * - setup WNS / TNS (ideal clocks)
     - -9.4 ps / -0.028 ns
     - -15.8 ps / -0.035 ns

.. image:: context-place-5.png
   :width: 200
