gather-route-2: the gather partition routed, on straps at 10.8 um and a balanced tree
======================================================================================

gather-place-5 places the gather with its M5 and M6 straps at 10.8 um (4.32 and 5.4 um before), the
lanes to and from the context partitions at 555 ps outside, and its reset and scan ports at the west
end of the north edge. Placement ended at -1.8 ps with ideal clocks (45,361 cells, 46.9%).

The first tree (``clock_tree_synthesis`` alone) spread the registers over 275 to 398 ps at the slow
corner. Grouped by the clock gate above them, the column write gates' registers came first (281 to
309 ps), the free-running registers averaged 338 ps, and two gather macros, hung on a branch that
ran 95 um from its buffer, came last (403 ps). Two changes to the tree stage followed: each SRAM clock
pin is fed beside the leaf buffer nearest to it, and each clock gate whose registers arrive more than
15 ps ahead of the free-running mean gets BUFx4 cells ahead of its clock pin (24 in all).

.. code-block:: text

   stage             setup WNS  TNS       hold WNS  insertion (slow)  skew    overflow     router markers
   4_cts, first      -1.6 ps    -1.6 ps   +4.8 ps   275 to 398 ps     123 ps
   4_cts, balanced   +0.4 ps     0        +3.8 ps   308 to 388 ps      81 ps
   5_1_grt          -20.9 ps   -26.3 ps   +5.0 ps   324 to 413 ps      89 ps   30 tracks
   5_2_route        -36.3 ps   -71.6 ps   -7.6 ps   299 to 379 ps      80 ps                0

Global route left 30 tracks of overflow in five gcells (594 in gather-route-1, 129 in its second
run), and no router error came up, so the fallback for GRT-0228 was not exercised. Detailed route (6
threads, 78 minutes) went from 20,773 violations after the first pass to 3,560, 3,063, 220, 11, 1 and 0.

The worst setup paths are payload inputs at the west end, ``in_data[3]`` into
``u_ingress/beat_data[3]``: five BUFx2 hold buffers (290 ps at the slow corner) stand on the path, and
its capture register is clocked 46 ps ahead of the mean arrival that the port budget counts from.
The latest registers are the scheduler's ``u_first_gate`` group (45 ps after the mean), which the
stage does not move, and the east-end SRAMs.

ECO stage and sign-off
----------------------

The ECO stage (5_3_eco, as in context-route-2) swapped 6 cells to a faster threshold, added 16 hold
buffers and rerouted 79 nets; the router ended with no markers.

.. code-block:: text

   stage      setup WNS  TNS      hold WNS  router markers
   5_2_route  -36.3 ps   -71.6    -7.6 ps   0
   5_3_eco     +1.1 ps    0       -6.0 ps   0

The sign-off run of the final database (``signoff run signoff/frx_gather.toml --record``) passed 21
checks, among them equiv, rtl, lvs, drc, routing, setup at every corner, crossings, the bench and its
24 gate-level runs, and failed these:

.. code-block:: text

   ir          VDD 2.46%, VSS 2.52% (at most 1%), 17.6 mV at gen_column[2].u_column/u_group0/u_macro
   clocks      clock-pin slew 121.7 ps at TT (at most 60) on 30 of 7,138 pins, column 2's read registers
   electrical  51 pins over the 320 ps slew limit at SS (u_ingress, worst 345 ps); 21 ports with no buffer
   slack       hold -6.0 ps at FF on 2 endpoints, u_scheduler/request[0][38] to column 3's write data
   structure   out_keep[0] constant, and 8 unread inputs, not listed
   mutants     20 of 30 caught (66.7%)

The drop is the grid's: with the M6 straps at 10.8 um each rail has seven pin shapes, and the sixteen
SRAMs at 2.5 mW each draw through M5 straps at the same pitch. The next floorplan puts the M6 straps back
at 5.4 um (M6 is 39% used by signals) and keeps M5 at 10.8 um, where the via stacks down to M2 cost the
lower layers. The constant and unread ports are by design (every beat keeps its first byte, the top bit
of a 2,048-byte total is never needed, the page slots' valid bits are not read) and are now listed with
their reasons. The mutant run used a reference model that was being changed at the time. Directed tests
added since (overlaps queued and spread over pages, datagrams sent one window at a time, egress
restarts and turns) catch 27 of 30 and 19 of 20 in control (``signoff run signoff/frx_gather.toml
--only lock,design,bench,mutants``); the three survivors and the control one change nothing at the
ports under the interface's rules (contiguous keep, a page's owner already flagged, a tag read only
with its valid). The ECO stage does not run repair_design, so the slew on the ingress's
high-fanout nets stayed as routed.
