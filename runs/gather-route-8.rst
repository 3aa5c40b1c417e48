gather-route-8: the gather on the queue's ready marks and five egress credits
=============================================================================

gather-route-8 lays out the RTL of commit 6ee3811 on the flow of commit c86ee9b. Against
gather-route-7 the scheduler changed in three ways:

- each request queue is a ring of eight slots with a ready and an overlap mark per slot, one waiting
  entry is checked per cycle, and the result marks its own slot, so entries behind a head whose payload
  lands last are found ready before it (commit c86ee9b);
- the pick reads only registered marks, and the head's marks and entry are registered for the slot
  that is the head in the next cycle, the pop selecting between two slots (commit 6ee3811);
- the prepared plans load on an enable instead of behind a clock gate (commit c86ee9b).

The egress has five credits instead of four, and a partition of the group just served waits on a
blocked egress only while the other group has a request queued.

Synthesis and placement
-----------------------

The first placement of commit c86ee9b stopped its repair at -264.1 ps: the read pointer fanned out
through five to seven buffers to the 41-bit head multiplexer and the slot marks ahead of the pick. On
the synthesized netlist with ideal wires that path read -145.5 ps at ``read_pointer[2]``. Registering
the head's marks and entry (commit 6ee3811) took the synthesized netlist's worst endpoint to a prepared
plan at -45.3 ps, on gates not yet sized, and the run was started again from synthesis.

.. code-block:: text

   synthesized cells          52,662   (47,328 in gather-route-7)
   placed cells               54,596   with scan flops and port buffers
   flops                      7,747    10 chains of 769 to 770
   start utilization          50.8%    in the frozen 347.54 x 74.79 um outline (48.8% in gather-route-7)
   setup WNS, ideal clocks    -3.1 ps  (-12.7 ps), check_data of a queue from its checked slot
   hold WNS                   +17.6 ps

Tree, global and detailed route
-------------------------------

.. code-block:: text

   stage      setup WNS   TNS          hold WNS   insertion (SS)      skew     cells    overflow  markers
   4_cts      -0.0 ps     -0.000 ns    -0.4 ps    319.4 to 365.1 ps   45.7 ps  60,868
   5_1_grt    -195.4 ps   -8.864 ns    -59.4 ps   333.2 to 425.3 ps   92.2 ps  61,583   23
   5_2_route  -227.1 ps   -10.191 ns   -45.6 ps   310.1 to 387.3 ps   77.2 ps  61,583             0

The tree stage's repair started at -124.5 ps on 619 endpoints, the worst a column's read gate enable,
and ended at +0.05 ps with 5,284 hold buffers (5,429 in gather-route-7, -61.9 ps). The global route
left 23 overflowing gcells (65 in gather-route-7). After it the worst paths are the carry words, from a
column's macro through the OR of the eight columns to the egress's carry registers. In the worst, an
AO21x1 and an OR4x1 drive the long wires with slews of 196 and 326 ps, and the macro's clock arrives
130 ps after the carry register's. Those paths are left to the ECO stage, which repairs on extracted
wires. Hold misses are the input ports into the scheduler's request registers (-59.4 ps). The
detailed route took 61 minutes and left no marker.

ECO stage
---------

.. code-block:: text

   setup       427 endpoints, -153.1 ps at the start, +0.04 ps at the end (220 resized, one buffer)
   hold        -45.3 ps, 384 hold buffers, +1.9 ps
   setup again +0.04 ps, no endpoint left

The repair's estimate met setup and hold. The route after it stopped on a pin without access point
(DRT-1231) in its first pass, on ``u_scheduler/gen_queue[1].u_queue/head_data[2]``, and with that
cell's nets released, on ``u_scheduler/gen_queue[1].u_queue/gen_entry[5].value[1]``. The third
attempt, with both cells' nets released, routed with no marker (the stage runs up to four times since
commit c86ee9b). On its extracted wires:

.. code-block:: text

   stage      setup WNS   TNS         hold WNS   insertion (SS)      skew     cells
   5_3_eco    -165.9 ps   -6.800 ns   +0.4 ps    310.6 to 390.0 ps   79.4 ps  62,455

The repair's estimate did not hold after the route. The worst paths are the input ports
``egr_req_data`` into the scheduler's request registers, each through a chain of about ten hold
buffers laid after the legalisation (-165.9 ps), and a column's page-full output, where an INVx1
drives 29.7 fF over the die (486 ps of slew, -157.3 ps). The fix stage, which repairs setup behind
surplus hold buffers on the routed database, estimated +0.12 ps setup and +2.0 ps hold before its own
route.

Fix, swap and final
-------------------

The fix stage's route also stopped once on DRT-1231 (``gen_column[2].u_column/written[58]``) and routed
at its second attempt. The stages' own reports on extracted wires:

.. code-block:: text

   stage      setup WNS   TNS         hold WNS   cells
   5_4_fix    -55.9 ps    -1.257 ns   -11.2 ps
   6_final    -73.5 ps    -1.230 ns   -31.0 ps   62,415 (6,052 hold buffers)

The worst setup endpoint at the final stage is the output ``egr_done_tag[6]`` (-73.5 ps), then the carry
words into ``u_egress/beat_carry`` (-47.4 ps). Hold misses are the inputs ``egr_req_data`` into the
scheduler's request registers (-31.0 ps at FF), where the setup repairs took hold buffers back out. The
views of the three corners were written, one session each.

``signoff run signoff/frx_gather.toml --only parasitics,slack,electrical,clocks`` on this final
database (4 cores):

.. code-block:: text

   PASS  electrical, parasitics (3 of 3)
   FAIL  slack   output setup at SS -55.1 ps, egr_done_tag[6] (2 of 701 endpoints); setup at SS
                 -47.4 ps, macro rd_out[52] of column 3 to u_egress/beat_carry[52] (142 of 16,718,
                 1.212 ns in all); hold -5.6 ps at TT (2) and -13.5 ps at FF (7), egr_req_data into
                 u_scheduler/request, in both modes
   FAIL  clocks  port skew 54.1 ps at SS against 44.4 ps (76 of 3,874 port registers over), 52.8 ps
                 at TT, 52.2 ps at FF; worst u_ingress/landed_data[18] at 386.8 ps, mean 332.6 ps

The final stage's own report reads the constraints before the parasitics, so it picks the ports'
reference registers on estimated wires, and its port figures (-73.5 and -31.0 ps) differ from
sign-off's; the fix stage, which reads them after, read -55.9 and -11.2 ps.

The late port registers are the scheduler's request registers of partition 1 and some of the
ingress's landed registers near (145, 70), behind six leaf buffers (``clkbuf_leaf_133`` to ``136``,
``141``, ``142``) on one branch net whose driver stands at (186.7, 60.8). Their inputs arrive 48 ps
after that driver and, with the slow edge of that long net, the leaves take 56 ps where the leaves
beside them take 40.

Close stage
-----------

A stage after the swap stage (flow/scripts/eco_close.tcl) reads the fix stage's extraction and then
the constraints, as sign-off does. Its starting figures match sign-off's: setup -57.5 ps at SS, hold
-13.1 ps at FF and -4.9 ps at TT. Its first run stopped in repair_timing's rebuffering move
(RSZ-0074, no tree from the global routes for a repair buffer's net), so setup is repaired without
buffering. The second run, without a clock step, was stopped in its route once the port skew above was
read. The third moves each leaf buffer with a port register more than 35 ps after the port
registers' mean onto the branch net of the same ungated tree whose driver arrival plus 0.9 ps an um
is nearest to the leaf's goal, and gives the changed nets placement estimates in place of their stale
extraction. The stage's log, at SS unless stated:

.. code-block:: text

   start                setup -57.5 ps, hold -13.1 ps at FF, -4.9 ps at TT
   leaf buffers moved   7 (133 to 136, 141 and 142 to clkbuf_3_1_0's and clkbuf_3_6_0's nets, about
                        55 um away; one clock repeater to clkbuf_5_4_0's); setup -113.2 ps, hold
                        -26.1 ps on estimates of the moved nets
   setup repaired       -24.0 ps (1,077 endpoints at the first run's start)
   hold repaired        setup -18.0 ps, hold +12.0 ps at FF, +15.5 ps at TT (margin 12 ps)
   estimated            setup -9.0 ps, hold +6.6 ps at FF
   routed               5,025 nets routed again, no marker; setup -44.0 ps, hold -9.1 ps at FF,
                        -1.4 ps at TT

The same stage run again from scratch, after a change to one of its inputs, gave the same figures
at every step. On its extraction the port registers that the stage traces (1,449, through buffers and
inverters) lie within 39.6 ps of their mean at SS with the flow's late derate (flow/scripts check,
not sign-off's, whose set of port registers is wider).

The routed misses are few (TNS -93.9 ps at SS, -97.8 ps at FF): the input ``page_drained[9]`` behind
a chain of eight buffers, six of them hold buffers, with its capture register clocked 68 ps before
the input's reference register (-44.0 ps); the output ``egr_done_tag[5]`` (-14.5 ps); the request
registers of partition 1 behind the moved leaves (-12.7 ps); and hold at FF on the columns' scan hops
(-9.1 ps).

