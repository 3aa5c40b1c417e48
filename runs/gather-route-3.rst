gather-route-3: the gather with M6 straps at 5.4 um, port buffers and the revised tree stage
=============================================================================================

gather-place-6 places the gather (flow of commit 969ef84) with its M6 straps back at 5.4 um (M5 stays at
10.8 um) and a buffer at every port, put in after global placement (843 input and 701 output buffers).
Placement ended at +0.3 ps with ideal clocks (47,010 cells, 47.4%; the floorplan's start utilization
46.9%). The picture is runs/gather-place-6.png.

The stages from the tree on are those of commit ec28b8f. In the tree stage 21 far sinks moved to a nearer
leaf and 24 groups out of every leaf's reach got a leaf of their own; 27 delay buffers went ahead of early
clock gates. The SRAM clock buffers stand halfway between their leaf and the macro. The ECO stage now runs
repair_design first.

.. code-block:: text

   stage      setup WNS  TNS       hold WNS  insertion (slow)  skew   overflow  router markers
   3_place     +0.3 ps   0         +17.4 ps  ideal
   4_cts       +0.6 ps   0          +4.9 ps  335 to 407 ps     73 ps
   5_1_grt    -24.8 ps   -27.5 ps   +5.0 ps  350 to 429 ps     79 ps  4 gcells
   5_2_route  -51.5 ps   -96.5 ps   -7.3 ps  317 to 405 ps     88 ps            0
   5_3_eco    -25.5 ps   -50.9 ps   +1.6 ps  317 to 405 ps     88 ps            0
   6_final    -25.5 ps   -45.0 ps   +1.6 ps  317 to 405 ps     88 ps

Detailed route (5 threads, beside two other runs) went 21,903, 3,689, 2,829, 135, 21 and 0, 131
minutes. The ECO stage added 4 slew buffers and 61 hold buffers, resized 7 cells and routed 149 nets
again; its router went 871, 448, 436, 4, 2, 2 and 0, 54 minutes. The flow's worst setup path at the final
stage runs from ``gen_column[4].u_column/written[251]`` to ``u_scheduler/full_ok[3]`` through 14
cells (830 ps of data path); the next is the payload input ``in_data[166]``.

Sign-off (``signoff run signoff/frx_gather.toml --record``, lock compared): 23 checks pass, among them
equiv, rtl, lvs, drc, routing (0 markers), crossings, power, bench, gatesim (24 of 24) and mutants.
Electrical now passes, so its pending row is removed. Open under their rows:

.. code-block:: text

   ir      1.36% on VDD, 1.40% on VSS (at most 1.0), at gen_column[2].u_column/u_group1/u_macro
           (2.46% and 2.52% with the M6 straps at 10.8 um in gather-route-2)
   clocks  clock-pin slew 120.4 ps at TT (at most 60) on 8 of 7,138 pins, worst
           gen_column[7].u_column/write_group (30 pins in gather-route-2)
   slack   setup -26.8 ps at SS on 2 of 15,608 endpoints, in_data[166] into u_ingress/beat_data[166];
           hold met (-6.0 ps in gather-route-2)

The tree's skew at the slow corner rose from 80 to 88 ps, with the registers between 317 and 405 ps.
