gather-place-4: scan flops, a ninth column gap and per-partition north pins
==========================================================================

The netlist is that of gather-place-3. Three changes reach the placement. Every flop is an SDFH scan
flop, stitched into ten chains after global placement. The eight macro columns now leave nine equal
gaps of 23.6 um, one at the east end. A trial clock tree and global route of gather-place-3 had
left 29 overflowed edges after 30 passes, all within 6 um of the west and east edges, where about
600 port pins meet the hold buffers of the inputs, and at the east edge the egress pins crowded into
the 28 um between the last column's two macros. Each context partition's lanes sit on the north edge directly under that
partition's gather-facing pins (top-grt-2). The payload and egress ports now have half the cycle
outside (445 ps), since the top's port registers stand in the bands beside the gather's ends.

.. code-block:: text

   scan stitch: 7138 flops on 10 chains of 713 to 714, 15159 um of chain wire

   slack    depth startpoint                                  endpoint
   -30.6    3     u_scheduler/egr_done_tag[0]$_DFFE_PP_       egr_done_tag[0]
   -28.3    2     u_scheduler/egr_done_tag[22]$_DFFE_PP_      egr_done_tag[22]
   0.1      19    u_scheduler/gen_queue[0].u_queue/head_data  gen_column[2].u_column/check_done[0]

Only two outputs miss, both done tags whose pins now lie under a distant partition. The floorplan
check (85 items), the early sign-off and the shift simulation of all ten chains pass.

.. list-table::
   :header-rows: 1

   * - figure
     - gather-place-3
     - gather-place-4
   * - die
     - 347.54 x 71.55 um
     - 347.54 x 74.79 um
   * - placed cells, cell area
     - 45,474, 5,698 um2
     - 45,686, 6,234 um2
   * - start utilization
     - 47.0%
     - 47.0%
   * - setup WNS (ideal clocks)
     - +2.9 ps
     - -30.6 ps (two outputs), +0.1 ps register to register

.. image:: gather-place-4.png
   :width: 500
