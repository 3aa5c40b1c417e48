top-place-3: top level with the grant cut from same-cycle paths
===============================================================

Two changes followed top-place-2. In functional mode scan_en and test_mode are held low by case analysis,
since they only change in shift; top-place-2 had timed scan_en as a die-wide functional net into every
clock gate and both partitions (-267 ps). In the RTL the grant no longer feeds same-cycle logic: the
handle-room check of each port is a register computed a cycle ahead with room for four entries, the
crossbar starts from per-port head requests and a registered credit check, and the merge stage's waiting
flags take the grant from a register. The CONTROL, TIMEOUT and PRESCALE copies in the core take their
reset values while the AXI4-Lite block is in reset. Synthesis gave 61,806 cells (61,015 before), with the
partitions' views written again from context-place-3 and gather-place-3.

Repair after global placement took the worst slack from -16.8 ps to +0.6 ps; detailed placement left
+0.4 ps, so every level now meets the placement target of -44 ps.

.. code-block:: text

   0*    | ... | -16.775 | -23003.4 | -70.5 | 15 | u_gather/rst_n
   final | ... |   0.644 | -22962.0 |   0.0 |  0 | u_crossbar/req_data\[603\]$_DFF_P_/D

   slack  depth  startpoint                          endpoint
   0.4    14     u_crossbar/credit_ready[5]          u_crossbar/req_data[603]
   6.7    7      u_reset.core_rst_n                  u_gather/rst_n
   8.0    12     u_merge/pending[0]                  u_crossbar/req_data[541]
   12.5   13     g_pull[1].u_pull_issue/handle_room  u_crossbar/req_data[175]

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2
     - top-place-3
   * - synthesized cells
     - 61,015
     - 61,806
   * - placed cells
     - 64,377
     - 64,981, of which 21,712 sequential
   * - die
     - 441.18 x 259.47 um
     - 441.61 x 260.01 um
   * - setup WNS / TNS
     - -267.1 ps / -75.9 ns
     - +0.4 ps / 0
   * - register-to-register WNS
     - -119.5 ps
     - +0.4 ps
   * - hold WNS (ideal clocks)
     - +14.9 ps
     - +15.0 ps
   * - band utilization placed (west, east, middle)
     - 27.0%, 19.5%, 25.3%
     - 27.7%, 19.3%, 24.9%

The routability rounds of global placement again stopped with 22% of the tiles overflowed, as in
top-place-1 and top-place-2, so the congestion that the trial global route of top-place-2 met is still
there; the next run must be a global route of this database with its congestion map before clock tree
synthesis. Timing rests on ideal clocks at both levels and on partition views without clock insertion.

.. image:: top-place-4.png
   :width: 500
