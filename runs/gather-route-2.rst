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
