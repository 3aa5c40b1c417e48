gather-route-1: clock tree and global route of gather-place-4
=============================================================

The clock tree stage built the tree, hung the 16 SRAM clock pins on it and repaired setup at the slow
corner and hold at the fast corner, in functional and in shift constraints. The scan flops were allowed
to be resized from this run on, which took the worst setup slack from -29.2 ps to -19.7 ps (two done-tag
outputs). Hold repair added 6,968 buffers, most of them on the payload inputs, whose budget asks for
a hold margin against an input delay of 0.

.. code-block:: text

   cells 53458   clock_buffers 788   hold_buffers 6968   utilization_pct 49.77
   setup_wns_ps -19.7   setup_tns_ps -347.4   hold_wns_ps 4.5

The tree misses its budget. The registers behind each clock gate arrive within a few picoseconds
of one another, but the gated groups arrive between 302 and 385 ps (slow corner, placement
parasitics) and the free-running registers between 341 and 451 ps, the latest in the egress block
at the east end. The plan gives the partition 250 to 300 ps and a spread small enough to keep the
die within 100 ps. Building the tree with balanced levels changed nothing. The tree needs a trunk
from the clock pin in the middle of the north edge to each end, and the early gated groups need
delay ahead of their gates.

Global route left 594 tracks of overflow after 30 passes.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       515728   243734      47.26%       4 /  0 /   88
   M4       533435   222941      41.79%       4 /  0 /  211
   M6       422560   167301      39.59%       4 /  0 /  128
   Total   2715937   999606      36.81%      13 /  5 /  594

All of the overflow but 14 tracks lies within 10 um of the west edge, between y = 40 and 75 um. Its
nets are the payload inputs (``in_data`` 1,405 entries, ``in_keep`` 301), the ingress logic and the
hold buffers between them. The east end, which overflowed before the ninth gap was added, is clean.
The west gap holds the word rotate, the payload registers with their hold buffers and the first
column's write and read registers, so the next placement widens it to 1.6 times the other gaps.
Detailed routing was not started.

Second run, with the west gap 1.6 times the others
--------------------------------------------------

Placement of the widened floorplan met timing at -0.3 ps with ideal clocks. The clock tree stage
then ended at -41.7 ps (TNS -1.44 ns), now on the north-edge inputs from the context partitions
(``egr_req_data`` into ``u_scheduler/request``, ``page_drained`` into ``u_scheduler/drained``): their
pins moved to the spans under each context partition (top-grt-2), and the capture registers stayed
with the scheduler. The report gives 291 to 388 ps of insertion. With the pins lined up the top's
wire between the two partitions is a straight run across the middle band, so the next constraints
can give those lanes more of the cycle inside each partition.

The first global route left 129 tracks of overflow (594 before), none of it concentrated at the
west end. ``repair_design`` on the global-route parasitics then stopped in the router's incremental
update with an internal error, so the stage wrote no database:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (32, 124) usage=65535 limit=3300

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       515502   229112      44.44%       2 /  0 /   31
   M4       534848   227562      42.55%       3 /  0 /   56
   M6       422560   195996      46.38%       2 /  0 /   32
   Total   2719724  1003803      36.91%       7 /  3 /  129
