top-route-8: the pull register on an enable, and the crossbar's registers in one block
====================================================================================

top-route-6's worst paths were the pull issues' clock gate enables from ``pull_ready`` (-245.4 ps at
the detailed route) and the crossbar's request bits (677 of 857 failing, worst -201.9 ps). This run
tried one change for each, on the partitions of context-route-4 and gather-route-5, with the top's tree
clocking the partition pins for their rebuilt latencies (246 and 332 ps):

- the pull register loaded on an enable of its own instead of behind a clock gate (commit b8f9b6a);
- the crossbar's request, valid and handle registers (1,224 flops) laid out on free sites in a square
  of 29.9 x 30.0 um at ``u_context_0``'s south-west corner and held there during global placement, so
  that the select stood beside the lanes and the long wire to the partitions' pins fell in the
  register-to-pin cycle (flow of commit f7c92e9).

It was built with ``make final-frx_top THREADS=4 ROUTE_THREADS=8`` on the partitions' existing
databases and views, and stopped in its detailed route, since global route showed both changes to
fail. The figures are the stages' own reports.

.. code-block:: text

   stage              setup (ps)  TNS (ns)   hold (ps)  overflow   worst endpoint
   global placement   -43.0       -0.222     n/a        n/a        g_pull[3] pull_data[32]
   detailed placement -57.0       -0.386     +18.0      n/a        g_pull[3] pull_data[45] to pull_data[225]
   tree               -82.6       -0.921     +4.7       n/a        g_pull[3] pull_data[35] from pull_ready[3]
   global route       -332.4      -38.641    -20.8      1,601      g_pull[3] pull_data[35] from pull_ready[3]

The tree stage's repair started from -268.8 ps at a lane queue's head gate enable and ended with 37
failing endpoints, all pull registers of ``g_pull[3]``; top-route-6 ended its tree stage at -135.7 ps.

The pull register, no longer behind a gate, was placed beside its handle queue, and four of the eight
pull issues stood in the middle band: the pull registers of ``g_pull[2]``, ``[3]``, ``[4]`` and ``[6]``
had a mean x of 151 to 228 um, against pins on the west edge, so both the output budget of
``pull_data`` and the path from ``pull_ready`` through the enable crossed that distance. At global
route the path from ``pull_ready[3]`` took 153 ps in a single OA21x2 at the register, whose wire was
37 fF. Pinning the pull registers to their pins alone (a trial placement beside this run) moved the
long wire between the enable and the select near the queue, and read -181.7 ps at placement.

The register block overflowed global routing: 1,601 gcells against 271 in top-route-6, 1,464 of them
at x = 50 to 100 um and y = 50 to 225 um, around the west band's east edge beside the block (by
25-um bins of the congestion report). All
eight lanes' heads and handles, from the whole west band, now converge on one 30-um square. At
placement the request paths read +3.5 to +16.6 ps, no better than top-place-13's +8.8 ps.

Both results went into the next run: the pull port gets a skid register beside the pull register,
both at their pins, and the queue is read on registered state (top-route-9); the block is left out.
