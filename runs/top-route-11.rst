top-route-11: the top on the mended gather's RTL, chains ordered by clock
=======================================================================

The top of commit 6ee3811 (RTL, with five egress credits) on the flow of commit 5e335d3, whose scan
reorder takes each chain's core-clock registers before its divided-clock ones. The partitions are
context-route-5 and gather-route-8 as its final stage of commit ceb3683 stood, before the gather's close
and last stages: the top was built on the views written from that database, with make told not to
rebuild the partitions' views and final databases (``make -o``), while those stages ran beside it.
So this run is not the top on the gather that the flow now builds; its stages rerun once the gather's
new views are written. Stages ran with ``THREADS=6`` (``ROUTE_THREADS=6``).

Stages
------

Each stage's own report, setup at SS and hold at FF:

.. code-block:: text

   stage          setup (ps)  TNS (ns)    hold (ps)  overflow            cells
   placement      -2.6        -0.011      +18.8      not run             71,569 (22,596 flops)
   tree           -33.3       -3.650      +4.6       n/a                 84,241
   global route   -221.9      -107.347    -33.7      830 (298 gcells)    84,432
   detailed route -333.7      -180.943    -148.7     n/a, 0 markers      84,432 (57 minutes)

The tree stage's scan reorder: 22,247 hops, 17,519 across clock leaves before and 2,557 after, and
32 hops between ``clk`` and ``axil_clk`` before and 1 after, from ``clk`` into ``axil_clk``.

The detailed route's worst setup paths are the crossbar's request paths of top-route-10, here from
``u_crossbar/credit_ready[4]`` (an SDFHx1 output at 208 ps of slew) through a BUFx5 that drives 32 loads
(249 ps) to ``u_crossbar/req_data[435]``, with the launch register clocked 98 ps after the capture one.
Its worst hold figure, -148.7 ps at FF, is the one hop from ``clk`` into ``axil_clk``
(``u_payload_port.in_data[335]`` to ``u_axil.timeout[14]``'s scan input) and ``u_counters``' read into
``s_axil_rdata``: with several corners loaded the divided clock takes the slow corner's latency up to its
divider at the fast one (453.3 ps at FF here), which the flow leaves to sign-off, one corner at a time.

Repair
------

The repair stage (5_3_eco_top) on the routed wires, its own figures:

.. code-block:: text

   clock trim          target 495.9 ps; 1,269 nodes trimmed, 1,295 pads added, 71 removed
   repair_design       setup -278.4 ps at SS, hold -19.8 ps at FF
   setup               -73.5 ps at SS
   hold                +7.4 ps at SS, +5.0 ps at FF, +6.4 ps at TT
   setup again         -72.0 ps at SS, +124.2 ps at FF
   cells added 3,362, moved or resized 247, removed 71; nets touched 6,908 of 91,234 (7.6%)

Route after the repair and final stage
--------------------------------------

The route stage (5_4_eco_route) takes the wire off every signal net and routes the whole design on its
guides, as in top-route-10. It ended with one marker, a metal spacing on M5 at a pin of ``u_context_1``
(net11796). The stages' own reports:

.. code-block:: text

   stage              setup (ps)  TNS (ns)   hold (ps)  cells
   route after repair -162.4      -58.132    -9.1       87,723 (9,324 hold buffers, 3,104 clock buffers)
   final              -162.4      -53.964    -151.3     87,723

The final stage reads the constraints before the parasitics and times the hop from ``clk`` into
``axil_clk`` with several corners loaded, hence its hold figure; the route stage's report gives -9.1 ps.
The worst setup path runs from ``u_merge/equal[20]`` through the merge stage's compare and two
BUFx16f repeaters to the enable of ``g_lane[6]``'s head clock gate, launched at 507.8 ps and captured at
372.0 ps, so the clock gate's early clock takes 136 ps of the cycle; the crossbar's request paths follow.
Sign-off was not run on this database.

runs/top-route-11.png is the routed top: the partitions as black boxes, the top's rows in the west,
middle and east bands, the M8 and M9 grid and the clock pins.
