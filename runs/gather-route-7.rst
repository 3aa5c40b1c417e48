gather-route-7: the gather's congestion after the egress mend
=============================================================

gather-route-6 left 762 overflowing gcells after its global route. Two causes were found in its database.
The 604 ingress pins stood between y = 25 and 75 um on the west edge, placed beside the rough placement's
ingress logic, and 406 of the congested gcells lay within 10 um of that edge's north half. The egress mend
of commit cfe4c66 had also given each column a 64-bit carry word, chosen among all 512 bits by the egress
at the east end, so 512 more wires ran the length of the die beside the 512 of read data. The middle of
the die, x = 100 to 200 um, then overflowed horizontally, and the columns' logic drifted toward the
scheduler (column 7's cells had their median at x = 185 um, its SRAMs at 308 um).

Three changes went in:

- the ingress pins are spread evenly over the west edge, 0.119 um apart (commit d3f2497);
- the column holding a carry read drives its word and the others drive zero, the eight words are ORed, and
  64 wires reach the egress (commit d3f2497);
- a push is written into its queue slot whatever the pop does (commit 79dfd85), since with the tree built
  the entry gates' enables, which waited for the pop, were the worst endpoints.

Each idea was judged by a global route of five passes against overflow on the placed database, with no
repair:

.. code-block:: text

   trial                                                   overflow   wire length
   pins spread (tree of gather-route-6's RTL)              104        716,862 um
   pins spread, column registers held at their SRAMs       403        776,788 um    not taken
   pins spread, carry words ORed (placement of d3f2497)     44        688,839 um

Holding each column's write and written-bit registers in a block at its north SRAM's corner pulled the
column's logic with them and worsened the overflow, so that trial was dropped.

Tree
----

On the placement of commit d3f2497 (setup -11.7 ps with ideal clocks) the tree stage started its repair
at -229.7 ps on 419 endpoints and ended at -139.0 ps. The worst path ran from a column's check register
through the scheduler's start decision and the pop to the enable of a queue entry's clock gate. The gate
was clocked 167 ps ahead of the launching register:

.. code-block:: text

   347.7   clock network delay at gen_column[7].u_column/check_done[3] (launch)
   1115.2  arrival at u_scheduler/gen_queue[0].u_queue/gen_entry[3].u_gate.u_icg/ENA
   180.6   clock network delay at that gate (capture, one cycle later)
   -139.0  slack

With the entry gates enabled by the push alone (commit 79dfd85), the repair started at -141.0 ps on 350
endpoints, the worst now the head gate's enable, and the stage ended at -61.9 ps (TNS -4.58 ns), hold
+2.7 ps, insertion 303.3 to 367.8 ps at SS (skew 64.5 ps), with 5,429 hold buffers on the scan hops.

Global route
------------

With 30 passes a round, the router ran four rounds in 42 minutes, each ending with one clock net's
non-default rule dropped (``clk_regs``, ``clknet_0_clk`` and others), and left 44 overflowing gcells. The
repair_design that follows had then not ended its first pass after 20 minutes. A stack of the process
showed why: each repeater's update of the global-route parasitics reruns the router, overflow passes and
all.

.. code-block:: text

   grt::FastRouteCore::getOverflow2D
   grt::FastRouteCore::run
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater

The stage now reads a level's own settings (flow/frx_gather/global_route.tcl, commit 8cf62f5): ten passes
a round, repair_design on placement parasitics, a whole global route after it, and setup, hold and shift
hold left to the ECO stage on extracted wires. The stage then took 13 minutes:

.. code-block:: text

   layer   usage    overflow
   M2      51.8%    8
   M3      42.5%    5
   M4      46.4%    17
   M5      13.4%    9
   M6      42.7%    5
   total   38.9%    44      first route, before repair
           38.7%    65      after the repair and the second route (39 gcells in the stage's report)

   setup -106.6 ps (TNS -53.22 ns), hold -47.3 ps, 683 repeaters, 57,106 cells
   insertion 331.9 to 415.9 ps at SS on global-route wires (skew 84.0 ps)

The worst setup paths run from the queues' read pointers to the columns' check registers (-106.6 ps), from
``rst_n`` to the ingress beat index (-93.5 ps) and from the columns' check registers to the scheduler's plan
gates (-88.7 ps).

Detailed route
--------------

The detailed route at 8 threads took 56 minutes (22.6 GB at peak) and ended with no router marker
(17,682 violations after the first pass, 3,488, 2,803 and then 8, 5 and 0). Its own report on the
extracted wires, at SS for setup and FF for hold:

.. code-block:: text

   stage      setup WNS   TNS         hold WNS   insertion (SS)      skew     cells    markers
   4_cts      -61.9 ps    -4.580 ns   +2.7 ps    303.3 to 367.8 ps   64.5 ps  56,423
   5_1_grt    -106.6 ps   -53.221 ns  -47.3 ps   331.9 to 415.9 ps   84.0 ps  57,106
   5_2_route  -128.7 ps   -71.735 ns  -22.4 ps   310.4 to 374.9 ps   64.5 ps  57,106   0

The worst setup paths now run from ``rst_n`` through its repeater chain to the ingress beat index
(-128.7 ps), where an AND2x2 at the end of a long wire takes 202.8 ps. Setup and hold had been left to
the ECO stage, which repairs them on these wires.

ECO stage
---------

The ECO stage's repair on the extracted wires, at SS for setup:

.. code-block:: text

   repair_design    17 slew misses, 16 buffers
   setup            1,595 endpoints at the start, -64.2 ps on 262 left (500 resized, 255 of them Vt swaps)
   hold             288 endpoints, 319 hold buffers, +2.0 ps
   setup again      -62.6 ps on 272 endpoints (TNS -8.49 ns)

The worst endpoint left is the enable of a queue's head gate (``u_scheduler/gen_queue[1].u_queue/
u_head_gate.u_icg``). Its path runs from a column's check register through the scheduler's start decision
and the pop, and the gate is clocked ahead of the registers behind it, as the entry gates were before
commit 79dfd85. The head must load only on a pop, so this enable cannot drop the pop. The path itself,
about 800 ps of logic from the check register to the pop, has to become shorter, which is a change to the
scheduler.

The route after the repair stopped twice on a pin without access point (DRT-1231), first on
``u_egress/align_carry[46]``'s SI pin in its third pass, then, with that cell's nets released, on
``gen_column[1].u_column/write_data[26]``'s in the same pass. The stage runs once more only, so the build
stopped there, with no ECO database, and the fix and swap stages, the views and the sign-off did not run.
The picture (runs/gather-route-7.png) is the placement's density map, with the west end now as even as
the middle.
