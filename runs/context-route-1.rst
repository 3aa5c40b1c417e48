context-route-1: clock tree, global and detailed route of context-place-5
=========================================================================

The clock tree is built of BUFx12 cells, estimated on M5 while it is built. The four SRAM clock pins
are taken off the net while the tree is built and each then gets a buffer of its own beside it, fed
from the branch of its nearest flop. Repair runs with both corners loaded: setup at slow, hold at
fast, then hold again under the shift constraints, whose chain hops are the shortest paths there are,
then setup once more.

.. code-block:: text

   stage   setup WNS  TNS       hold WNS  insertion (slow)  skew   SRAM clock pins  overflow
   4_cts   -3.2 ps    -24.2 ps  +5.0 ps   253 to 283 ps     29 ps  276 to 283 ps
   5_1_grt -2.6 ps     -4.6 ps  +2.2 ps   261 to 291 ps     30 ps  283 to 291 ps    2 gcells

The tree is within the plan's 250 to 300 ps inside a partition, with 30 ps of skew, and the SRAMs
are clocked with the registers. Hold repair added 3,320 buffers in all, 125 of them for the shift
paths. The worst setup path after global route is a crossbar input, ``req_data[124]``, which
carries four BUFx2 hold buffers (132 ps) because its budget allows an input delay of 0 at the fast
corner while the slow corner asks for 667 ps outside.

Global route used M3 most (48%) and M4 least (10%), with 2 overflowed gcells left.

Detailed route (6 threads) was slow to converge. The first pass left 6,914 violations and took about
30 minutes, and the next passes 1,333 and 995. After the second pass they were mostly on M2 and M3:

.. code-block:: text

   Viol/Layer     M1   M2   M3   V3   M4   V4   M5
   CutSpcTbl       0    0    0   11    0   14    0
   EOL             0   74   14    0    4    0    0
   Metal Spacing  19   14  217    0    5    0    7
   Recheck         4  129  100    0   12    0    0
   Short           0   53   39    0    5    0    0
   eolKeepOut      0  420   46    0   19    0    1

M3 carries half the wire (94 of 187 mm) and M4 an eighth. The grid joins its M2 rails to the M5
straps every 4.32 um through stacked vias, which take M3 and M4 tracks in every row; a sparser
join or straps on M3 is the first thing to try. The run was stopped during its fourth pass to free
the machine, so no GDS, routed views or sign-off report exist for it yet.
