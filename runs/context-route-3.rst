context-route-3: the context partition with port buffers, spaced SRAMs and the revised tree stage
==================================================================================================

context-place-7 places the context partition (flow of commit 969ef84) with a buffer at every port, put in
after global placement (270 input and 303 output buffers), and with each sub-bank's two SRAMs 1.08 um
apart instead of abutted. Placement ended at -12.0 ps with ideal clocks (29,741 cells, 54.1%; the
floorplan's start utilization 53.9%). The picture is runs/context-place-7.png.

The stages from the tree on are those of commit ec28b8f: far sinks move to a nearer leaf (3 moved here), and leaves
that drive the builder's own buffers are left alone. A first run of the stage, before that rule, fed one
leaf buffer from its own output and was stopped after its detailed route had begun; it is not counted.

.. code-block:: text

   stage      setup WNS  TNS       hold WNS  insertion (slow)  skew   overflow  router markers
   3_place    -12.0 ps   -88.2 ps  +17.8 ps  ideal
   4_cts       -3.5 ps    -9.0 ps   +4.9 ps  249 to 284 ps     35 ps
   5_1_grt     -1.2 ps    -1.6 ps   +1.7 ps  255 to 291 ps     36 ps  0
   5_2_route   -5.9 ps    -9.4 ps   +1.3 ps  228 to 262 ps     34 ps            2
   5_3_eco     +0.3 ps    0         +2.1 ps  228 to 263 ps     34 ps            2
   6_final     -0.2 ps    -0.2 ps   +2.1 ps  228 to 263 ps     34 ps

Detailed route (5 threads) went 8,750, 1,370, 819, 45, 4 and 3 to 2 violations and then ran its
remaining passes without a change, 72 minutes in all. The ECO stage resized 8 cells, added 6 hold buffers
and routed 25 nets again, 42 minutes, most of it in the router's passes over the whole die. The two
spacing markers at the seam of the stacked SRAMs (context-route-2) are gone. The two markers left are
shorts on one address net of sub-bank 1, where it enters the pins of both macros next to the abstract's
full-area M4 obstruction:

.. code-block:: text

   Short   g_subbank[1].u_pipeline/net2442 and u_ram_high/u_macro at 62.165 128.076 um (M4)
   Short   g_subbank[1].u_pipeline/net2442 and u_ram_low/u_macro at 62.145 105.420 um (M4)

Sign-off (``signoff run signoff/frx_context.toml --record``) first ran beside the flow's checkout, with
no lock to compare, and failed only on the two pending rows that had stood for port buffers and for
setup at SS, with nothing left under them; they are removed. Run again from the repository with the lock
compared: 26 checks pass and routing stays open on the two markers under its pending row (SIGNOFF OPEN).
Setup +0.7 ps and hold +0.9 ps, IR drop 0.68% on VDD, power 31.5 mW, gate-level runs 24 of 24, mutants
and coverage pass; 33,558 cells, 4,938 um2 of cells on 10,909 um2 of core.
