top-route-3: top-route-2 again from its tree stage, with the scan reorder fixed
==============================================================================

The placement of top-route-2 (top-place-12) with the tree stage and the stages after it run again at
flow commit 13e6c5f, whose scan reorder hands the new last register of a chain only the part of the
scan-out path below its first shared net, and checks that every old last register still reaches its
functional loads (see top-route-2). The stages ran one at a time in their own folder with make's
environment (tree stage 8 threads, global route 8, detailed route 12 while top-route-2's sign-off ran
beside it):

.. code-block:: text

   4_cts     as in top-route-2, figure for figure: 82,405 cells (3,172 clock buffers, 11,783 hold buffers),
             setup -158.0 ps, hold -3.7 ps, slow insertion 206.0 to 639.6 ps; scan reorder 17,059 hops
             across clock leaves before and 3,034 after, and every old last register keeps its loads
   5_1_grt   overflow M2 8, M4 5, M5 132, M6 509, total 654; setup -221.6 ps, hold -125.5 ps
   5_2_route 40,357 violations, then 7,801, 6,266, 367, 41, 27, 23, 23 and 16 from the ninth pass to
             the twentieth; 65 minutes, 1,124,896 vias
   6_final   from 5_2_route: setup -318.7 ps, hold -197.9 ps (both corners loaded); slow insertion 164.9
             (partition pins) to 731.6 ps, fast 96.8 to 487.7 ps

The 16 router markers are on the clock port's net where it crosses the gather on M7, as in
top-route-2 (8 shorts with u_gather's M6, 8 with its VDD and VSS pins): a clock that crosses a macro
needs a track of its own there, for which the pin stage can draw the clock pin on M7 as far as the
gather's north edge, or the global route can keep a band of M7 free for it.

Sign-off
--------

``signoff run signoff/frx_top.toml`` on the final database (from 5_2_route) and GDS, in three runs side
by side to fit the session, each with its own --out and the lock compared: every check but drc and lvs
(with --record, which wrote the top's 19 figures to runs/signoff.csv), drc alone and lvs alone.

.. code-block:: text

   pass    lock, design, structure (7 of 7), crossings, coverage, equiv (6 of 6), bench (15 of 15),
           placement, gatesim (24 of 24), rtl (6 of 6), mutants, grid (7 of 7), parasitics, corners,
           exceptions, constrained (19 of 19), sdc (20 of 20), macros (11 of 11), goals (4 of 4),
           drc (3 of 3, on the 249 of the die's 1,242 windows that the deck drew: the M6.W.2 and M7.W.2
           markers of top-route-1 are gone)
   open    size; levels (the gather's own run is open on its IR)
           electrical: slew over 320 ps on 808 pins at SS, 279 at TT, 226 at FF, worst 739.6 ps at
           wire1513's input
           slack: setup SS -318.7 ps on 1,505 endpoints, TT -27.3 ps on 4, FF met; output setup SS
           -56.3 ps at pull_valid[3]; hold SS -92.5 ps on 808, TT -101.7 ps on 3,680, FF -106.3 ps on
           5,598 (worst a scan hop from u_crossbar's handle_first[122] into g_lane[7]'s queue head[123]);
           shift output hold at axil_clk_out -1.0, -12.7 and -17.2 ps
           clocks: port skew at SS 136.8 ps against 44.4 ps on 828 of 4,001 port registers (173.3 ps on
           1,130 in top-route-1), clock slew at TT 159.2 ps against 60 ps on 961 pins
           ir: 86.4% on VDD and 58.3% on VSS at u_gather (248.94, 38.8), the clock net's crossing, where
           the short below joins the supplies; the figure measures the short, not the grid
   fail    routing: 16 shorts on M6 and 2 on V6 between clk and u_gather's VDD and VSS pins
           lvs: one short of VDD, VSS and clk (the same)
   n/a     frozen, antenna (no rules in the kit), rebuilt, faults
   power   253.9 mW on the workload (17.5 mW in top-route-1's run; the difference is not traced)

The project's own checks on top-route-3 with context-eco-1 and gather-eco-1:

.. code-block:: text

   make clock-report   insertion at SS, ps      flops  srams    min     max   skew
                       frx_top clk, flat       21,108      0  489.7   744.8  255.0   FAIL
                       u_context_0 to 3, flat                 489.8   573.0          PASS
                       u_gather, flat                         459.0   548.4   89.4   PASS
                       die clk, flat           52,466     32  459.0   744.8  285.7   FAIL
                       axil_clk, flat             107      0  554.8   560.2    5.4   PASS (714)
   make flat-timing    setup at SS -318.7 ps, TNS -190.0 ns, 2,382 endpoints   FAIL
                       hold at FF -121.0 ps, TNS -222.5 ns, 6,576 endpoints    FAIL
   make scan-shift-frx_top   24 chains, 0 failed (routed database, listing of the tree stage)
   make vt-share STAGE=final slvt 0.0% at every level: frx_top 82,421 cells, die 270,953

The layout picture (top-route-3.png, ``make picture-frx_top`` on the final database) shades the cells'
density: the west band fullest, the middle band thinnest over its east half.
