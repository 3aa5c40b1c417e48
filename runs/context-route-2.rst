context-route-2: the context partition to GDS on straps at 10.8 um
=================================================================

context-place-6 places the context partition with its M5 straps at 10.8 um (4.32 um before), with the
lanes to and from the gather at 555 ps outside (667 before), and with each SRAM clock pin fed beside the
leaf buffer nearest to it. Placement ended at -26.3 ps with ideal clocks (29,121 cells, 53.7%).

.. code-block:: text

   stage      setup WNS  TNS       hold WNS  insertion (slow)  skew   overflow  router markers
   3_place    -26.3 ps   -105 ps   -7.7 ps   ideal
   4_cts      -11.2 ps   -74.7 ps  +4.9 ps   257 to 283 ps     26 ps
   5_1_grt     -6.8 ps   -15.9 ps  +2.7 ps   263 to 290 ps     27 ps  0
   5_2_route   -3.9 ps   -11.6 ps  +0.7 ps   237 to 263 ps     26 ps            4

Detailed route (7 threads, 48 minutes) converged where context-route-1 had not: 9,045, 1,222, 926,
45, 6 and then 4 violations, which the remaining passes did not remove. With the vias between the
M2 rails and the M5 straps 2.5 times sparser, M3 and M4 keep their tracks in every row. The four
markers left are at SRAM pin edges on M4:

.. code-block:: text

   Short          g_subbank[1].u_pipeline/net2402 and u_ram_low/u_macro at 62.144 106.464 um
   Short          g_subbank[1].u_pipeline/net2402 and u_ram_high/u_macro at 62.144 128.064 um
   Metal Spacing  g_subbank[0].u_pipeline/ram_high[0] and u_ram_low/u_macro at 17.236 118.224 um
   Metal Spacing  g_subbank[1].u_pipeline/ram_high[0] and u_ram_low/u_macro at 62.120 118.224 um

The two spacing markers lie where the sub-bank's two macros abut (``gap 0``): the read data pin
``rd_out[0]`` of the upper macro is 48 nm above the lower macro's obstruction, which covers its whole
area on M4. The two shorts are on one address net entering both macros of sub-bank 1 at the same pin.
Both come from the abstract's full-area M4 obstruction next to its edge pins.

Sign-off of the final database before the ECO stage (``signoff run signoff/frx_context.toml``)
passed 22 checks (among them equiv, rtl, lvs, drc, ir at 0.68%, clocks with 246 ps latency and 26 ps
skew, crossings, power 31.5 mW) and failed these:

.. code-block:: text

   structure   15 constant outputs (the completion record's reserved fields), not listed
   electrical  22 ports meet logic with no buffer (cfg_timeout, scan_out)
   slack       setup -4.5 ps at SS (6 endpoints), output setup -2.0 ps (1 endpoint)
   routing     the 4 markers above
   gatesim     every run from random and all-ones starts: pay_tready high during core reset
   record      no row in runs/signoff.csv yet

The reserved fields are now listed under [[allow]]. The gate-level runs failed on the bench's own
power-up timing: the reset pin is low before the first edge, so the synchronizer's asynchronous
clear sees no falling edge and the reset acts on the first edge, one edge later than the bench
allowed; the bench now counts the power-up reset from that edge.

ECO stage and second sign-off
-----------------------------

A new stage (5_3_eco) repairs the last misses on the routed database: placement estimates for the
nets that repair changes and the extracted wires for the rest, setup, then hold in both modes, then
setup again, with unchanged cells locked in legalization, and the router run again on the touched nets
and those of its markers. A first version also put a BUFx2 beside every port that meets logic; those
buffers, driving the whole wire from the pin, took the ``cfg_timeout`` inputs to -64.5 ps, so they were
taken out again and port buffers are left to placement. The second version resized 6 cells, added 8
hold buffers and rerouted 107 nets:

.. code-block:: text

   stage      setup WNS  TNS     hold WNS  router markers
   5_2_route  -3.9 ps    -11.6   +0.7 ps   4
   5_3_eco    +0.7 ps     0      +1.9 ps   4

The router spent 64 passes on the four markers in 5_2_route and 8 in 5_3_eco without clearing them;
the stage stops after at most 12. The sign-off run of the final database (``signoff run
signoff/frx_context.toml --record``) fails on port buffers (22 ports), setup -1.8 ps at SS on 10 of
12,438 endpoints (``req_data[113]`` into the arrival FIFO, behind hold buffers) and the four markers.
It passes the other 24 checks, among them the bench and its 24 gate-level runs, mutants (86.7%), IR
drop (0.68%), power (31.5 mW), clocks (246 ps latency, 26 ps skew, 8.7 ps port skew) and hold (+0.6 ps).
