top-place-2: top level placed against zero-insertion partition views
=====================================================================

The top was placed again after the gather partition was placed from its new netlist (347.54 x 71.55 um)
and every partition view was written with zero clock tree paths. The netlist is that of top-place-1.

Outline
-------

The outline follows from the partitions' sizes and the top's own synthesized area, in the floorplan stage.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - partition row
     - 4 x 79.38 + 3 x 10 = 347.52 um wide, 129.06 um deep
     - context view, 10 um plain channels
   * - gather
     - 347.54 x 71.55 um
     - gather view
   * - west band cells
     - 8,338 um2
     - synthesized area less the east band
   * - east band cells
     - 1,828 um2
     - egress buffer (4 x 587 bits) and completion buffers (4 x 4 x 129 bits) with their port registers
   * - band area needed
     - 8,338 / 0.5 + 1,828 / 0.3 = 22,768 um2
     - 50% west, 30% east
   * - die at the partitions' height
     - 459.9 x 214.9 um (2.14:1), bands 79.2 and 28.9 um
     - core height 129.06 + 10 + 71.55 um
   * - core height for 1.7:1
     - 255.15 um
     - 1.7 H^2 + (2 m (1.7 - 1) - 347.54) H - 22,768 = 0, m = 2.16 um, snapped to rows
   * - bands
     - west 65.39 um, east 23.92 um
     - area over the core height at 50% and 30%
   * - middle band
     - 255.15 - 129.06 - 71.55 = 54.54 um
     - between the context row and the gather
   * - die
     - 441.18 x 259.47 um (1.70:1)
     - bands, partitions and 2.16 um margins

The middle band is a logic band beside the context partitions' south pins and the gather's north pins. The
plain channels between the context partitions stay at 10 um. The gather is placed 0.144 um above the core
edge, because its pins on M4 and M6 meet both track grids only every 0.192 um.

Placement
---------

Global placement started with a buffer at each of the 3,129 switching ports, then repair. The placer put the
crossbar (8,093 of its 9,424 cells), the merge stage, half of the pull issue lanes and most of three
completion buffers in the middle band, under the partitions' pins. Utilization counts the cells, taps
included, whose centre lies in each band.

.. code-block:: text

   band      box_um                             free_um2      cells   cell_um2   util
   west      2.2 2.2 67.6 257.3                  16692.9      29522     4511.4  27.0%
   east      415.1 2.2 439.0 257.3                6096.0       8443     1186.8  19.5%
   middle    67.6 73.9 415.1 128.1               18838.4      30792     4762.5  25.3%
   channels  67.6 128.1 415.1 257.3               3934.9       4329      336.8   8.6%

The bands come out at about half their floorplan utilization, because the placer spreads the logic into
the middle band. The routability rounds again stopped short of their target, with 22.3% of the tiles
overflowed, so the first global route must show whether the wires over the partition edges fit.

Timing
------

Timing is at the slow corner with ideal clocks, 5% derates, 27 ps setup uncertainty and the partitions by
their slow views. Repair took the worst slack from -397 ps to -266 ps. Two kinds of path remain.

The worst are the scan enable's, from the scan_en pin on the south edge to the 333 clock gates and to the
five partitions. The gather's view asks for 399 ps of setup at its scan_en pin, and the pin sits under the
gather, so the net goes round the gather through five buffers and arrives 463 ps after the port.

.. code-block:: text

   slack    depth startpoint    endpoint
   -267.1   6     scan_en       u_gather/scan_en
   -197.2   7     scan_en       u_context_3/scan_en
   -151.9   8     scan_en       u_egress_port/g_entry[0].u_entry_gate.u_icg/SE
   -125.5   9     scan_en       g_pull[5].u_pull_issue/g_entry[15].u_info_gate.u_icg/SE

The register paths miss by up to 120 ps. They are 21 to 24 cells deep, against the 12 to 14 the RTL is
pipelined for, and run from the pull issue's queue pointers through the room check into the crossbar's
grant, and from the crossbar's merged-push flag back into the merge stage.

.. code-block:: text

   slack    depth startpoint                                       endpoint
   -119.5   22    g_pull[4].u_pull_issue/write_pointer[0]          u_crossbar/g_port[4].u_arbiter.above[5]
   -112.9   23    u_crossbar/handle_push_merged[5]                 u_merge/pending[3]
   -111.5   21    g_pull[0].u_pull_issue/write_pointer[0]          u_crossbar/req_data[35]
   -105.8   24    u_crossbar/handle_push_merged[5]                 u_merge/pending[1]

Both need changes outside placement. The room check can be registered in the pull issue (a port is then
granted on the room of the cycle before, which needs one more handle entry of margin), and the merge
stage's pending update can take the crossbar's grant a cycle later. The scan enable needs its pin near the
partitions' pins or a registered copy for each partition, or else a budget on its top wires that the die can
meet (the partitions' constraints allow 178 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - die
     - 441.18 x 259.47 um
     - 441.18 x 259.47 um
   * - middle band
     - 55.89 um
     - 54.54 um
   * - cells (without taps)
     -
     - 64,377, of which 21,632 sequential (333 clock gates)
   * - cell area
     -
     - 10,544 um2
   * - utilization (cells and macros over the core)
     - 68.0%
     - 68.5%
   * - setup WNS / TNS
     - -5,291 ps / -6,204 ns
     - -267.1 ps / -75.9 ns
   * - setup WNS, register paths only
     -
     - -119.5 ps
   * - hold WNS (ideal clocks)
     - -5,259 ps
     - +14.9 ps
   * - floorplan check
     -
     - 37 passed, 0 failed

The early sign-off of the placed database passed every check it runs. It had first failed on the
synthesized netlist, with 183 completion and egress buffer bits unclocked. Those bits are tied inside the
partitions (the reserved completion fields and the first keep bit of an egress beat), so the partition
views have no arc for them, and both modes' constraints now hold them by case analysis.

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 112 s
           fail endpoints/func: 183 endpoints are unconstrained: g_completion[0].u_completion_port/g_entry[0].value[114]$_DFF_P_/D, ...
   (after)
   PASS  placement    2 of 2 items passed, 21 s
   PASS  exceptions   3 of 3 items passed, 136 s
   PASS  constrained  19 of 19 items passed, 138 s
   PASS  sdc          20 of 20 items passed, 144 s
   SIGNOFF PARTIAL frx_top (not signed off): 5 passed

.. image:: top-place-2.png

A trial global route of this database on M2 to M7, with the partitions' views as obstructions up to their
top layers, did not converge: after 45 minutes it was at the 20th of 50 overflow-removal iterations, and it
was stopped. The partitions leave the top only M6 and M7 over the context row and M7 over the gather, and the
top's 64,000 cells sit in the west and middle bands, so the first routing run must start from a floorplan
that spreads the top's logic and from the congestion map of that run.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 20/50

What was not checked: a completed global route, the power grid's drop, the fast corner and the shift mode
in the flow, and the partitions' own paths, which the views leave out. The target of -44 ps is missed by
223 ps, or by 76 ps on register paths. The views carry no clock insertion, so every figure here rests on
ideal clocks at both levels, and the SRAM paths inside the partitions rest on a typical-only model.
