top-route-1: the top routed on the partitions' routed views
============================================================

Two placements of the top led here, both from its floorplan on the routed views of context-route-3 and
gather-route-3, with the tree stage of top-cts-3 (chains reordered along the clock leaves).

top-place-10, top-cts-4 and top-grt-6 (commit a19ae17) placed the top as in top-place-8, without
seeded port registers:

.. code-block:: text

   3_place   64,800 cells, 70.39%; setup 0.0 ps with ideal clocks, hold -57.1 ps
   4_cts     gates hooked one level up: 5; register groups padded: 243; registers 582.7 ps on average
             u_context_0 to 3: pins at 331.5, 355.3, 354.4, 350.9 ps; u_gather: pin at 259.4 ps
             scan reorder: 17,251 hops across clock leaves before and 2,890 after
             hold: 4,731 endpoints at first, 12,910 buffers, -8.8 ps left
             setup -70.0 ps (5 endpoints, TNS -342.6 ps), worst g_pull[3].u_pull_issue/u_pull_gate ENA
             80,824 cells (3,155 clock buffers), 71.72%
   5_1_grt   5 passes, 3 minutes 52 seconds; overflow M2 1,802, M3 330, M4 1,723, M5 133, M6 1,978,
             M7 208, total 6,174

About 5,400 of that overflow lay within 12.5 um of the west edge, between y = 20 and 95 um, almost all
of it horizontal. The pin stage places pins beside the logic of a rough placement, and the 1,885 west
pins (descriptors, payload and pulls) had all gathered in that 75-um stretch of the 255-um edge. The
repair that follows the global route (repair_design on its parasitics) then ran 25 minutes without
finishing its first pass, and the stage was stopped. The pin stage now spreads the west pins evenly
over their span in the order it gave them (0.136 um apart), and the top leaves its repair after global
route to the ECO stage.

top-place-11 and the stages after it (flow of commit b7c5a27, 7 to 13 threads) start from the pin
stage with the west pins spread, 1,885 of them 0.136 um apart. The top's stages ran one at a time with
make's environment, since make would first have rebuilt both partitions, whose stage checksums the
later flow commits change:

.. code-block:: text

   3_place   65,428 cells, 70.45%; setup -7.6 ps (TNS -13.8 ps) with ideal clocks, hold -55.3 ps
   4_cts     gates hooked one level up: 30; gated registers 618.7 ps, free registers 476.6 ps
             register groups padded: 318; registers 624.6 ps on average
             u_context_0 to 3: pins at 398.4, 397.6, 398.6, 376.6 ps; u_gather: pin at 283.7 ps
             scan reorder: 17,032 hops across clock leaves before and 3,074 after
             setup: 612 endpoints at first (-318.5 ps), 8 left after repair
             hold: 6,211 endpoints at first, 15,605 buffers, -175.4 ps left (TNS -33.2 ns), worst at
                   g_lane[0].u_queue.head[128] SI
             setup -204.4 ps (TNS -367.9 ps), worst g_pull[3].u_pull_issue/u_pull_gate ENA
             84,275 cells (3,284 clock buffers), 71.97%; slow insertion 266.2 (partition pins) to 754.0 ps
   5_1_grt   5 passes, 3 minutes 7 seconds; overflow M2 55, M3 1, M4 66, M5 62, M6 749, M7 1, total 934

With the west band used to its north end (runs/top-place-11.png), the top's own tree is longer than in
top-cts-4: its registers arrive 42 ps later on average and 30 gates were hooked one level up. The
remaining overflow is on M6 in the middle band, where the lanes to the partitions beyond u_context_0
pass. The flow's antenna check, which finds nothing in this kit, then ran 38 minutes on the global
route without an end and was stopped; the top now skips it, and the stage was run again.

Detailed route (13 threads, at most 20 passes) went 51,412, 10,383, 9,151, 914, 249, 138, 97, 41, 16,
16, 10, 10, 6 and 0 violations in 14 passes, 1 hour 17 minutes of routing and 91 minutes for the stage,
with 1,161,646 vias. The stage's own report, on its extracted wires:

.. code-block:: text

   5_2_route  84,275 cells, 71.97%; router markers 0
              setup -337.9 ps (TNS -161.4 ns), hold -254.9 ps (TNS -166.8 ns), both corners loaded
              slow insertion 271.9 (partition pins) to 901.7 ps, fast 173.1 to 660.8 ps

No repair ran after the tree stage: the global-route repair is left out at the top, and the ECO stage
was not run in this pass, so the top goes from its detailed route to its final stage. The tree, which
the tree stage estimated as M5 wire, came out up to 148 ps slower on its routed wires. The stage's
report reads the port budgets and both corners in one session, where the divided clock takes mixed
latencies (its worst hold is the divider's phase register into the AXI4-Lite prescaler); the
sign-off figures, one corner at a time, follow.

The project's own checks on the routed levels (top-route-1 with context-eco-1 and gather-eco-1):

.. code-block:: text

   make scan-shift-frx_top   24 chains of 883 to 884 flops, 1,012 shift cycles, 0 failed (routed database,
                             listing of the tree stage)
   make vt-share STAGE=final slvt 0.0% at every level (limit 28%): frx_top 84,291 cells, frx_context 33,571,
                             frx_gather 54,248, die 272,823
   make clock-report         insertion at SS, ps      flops  srams    min     max   skew
                             frx_context alone         6,055      4  235.0   269.7   34.7   PASS
                             frx_gather alone          7,138     16  323.0   412.4   89.4   PASS
                             frx_top axil_clk            107      0  589.2   595.5    6.3   PASS (714)
                             frx_top clk              21,108      0  553.9   924.4  370.5   FAIL
                             flat, u_context_0 to 3                  592.0   681.8          FAIL
                             flat, u_gather                          567.4   656.8          FAIL
                             flat, die clk            52,466     32  553.9   924.4  370.5   FAIL
   make flat-timing          setup at SS -337.9 ps, TNS -163.2 ns, 1,949 endpoints   FAIL
                             hold at FF -254.9 ps, TNS -197.3 ns, 6,326 endpoints    FAIL

Each partition's tree passes alone, and the top's pins reach them at 275.8 (gather) and 385.2 to 440.4 ps
(contexts), so every partition register lands between 567 and 682 ps. The top's own registers spread
from 553.9 to 924.4 ps: the tree as routed is slower than its M5 estimate and the padding chains that
aligned it at the tree stage were not revisited.

Sign-off (``signoff run signoff/frx_top.toml --record``, lock compared, on the final database and GDS).
Structure failed in this run on 18 constant outputs and 18 unread inputs, all properties of the RTL
(the pull ports' partition fields, the AXI4-Lite responses' low bit, the upper half of the 32-bit write
data); they are now listed under [[allow]], and structure passes 7 of 7 on its own
(``--only lock,structure``). The rest, as far as the run had come when this record was written:

.. code-block:: text

   pass    lock, design, coverage, equiv, bench (15 of 15), crossings, rtl, gatesim (24 of 24), mutants,
           grid, placement, parasitics, corners, lvs
   open    size (56,146 logic cells against 48,000, under its pending row)
   fail    electrical: slew over 320 ps on 22,657 pins at SS, worst 1,814 ns at the scan flops' SE pins
           slack: setup SS -337.9 ps on 1,805 of 44,501 endpoints, TT -130.9 ps on 28 (pull_ready[3] to
                  g_pull[3]'s pull gate), FF -41.9 ps on 1; hold FF -254.9 ps on 4,480, worst a scan hop
                  into g_lane[0].u_queue.head[128] SI; output hold FF -11.3 ps on 432 egress outputs
           drc: 124 markers of M6.W.2 and 5 of M7.W.2 (width over 640 nm) in the top's own layout
   n/a     antenna (no rules in the kit), frozen, rebuilt

The test enable is held by case analysis when the tree stage repairs, and only the repair after global
route frees it; with that repair left out at the top, scan_en drives its 21,549 pins unbuffered.

The first sign-off run was stopped by the end of its session after LVS. The checks it had not reached ran
on the same database and GDS at commit ab17dc2, whose sign-off configuration and constraints are those
of d4e6a02 (``signoff run signoff/frx_top.toml --only`` with frozen, macros, routing, antenna, power, ir,
clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults and record), and ``levels``,
``bench`` and ``goals`` again once the partitions' own sign-off reports stood where the command looks
for them:

.. code-block:: text

   pass    macros (11 of 11), routing (5 of 5), sdc (20 of 20), constrained (19 of 19), exceptions (3 of 3),
           power (17.5 mW, the partitions as their Liberty states), bench (15 of 15), goals (4 of 4)
   open    levels: frx_context's run says PASS on this GDS, frx_gather's says OPEN (its IR row)
   fail    clocks: port skew at SS 173.3 ps against 44.4 ps (1,130 of 4,001 port registers over; worst
                   g_pull[7]'s entry 6 at 824 ps against a mean of 651 ps), clock slew at TT 130.4 ps
                   against 60 ps on 936 of 21,215 clock pins (worst g_pull[5]'s first_info[16])
           ir:     3.74% on VDD and 3.73% on VSS against 2.0%, at clkbuf_leaf_107_clk (64.0, 11.1) and at
                   the tree's root clkbuf_0_clk (214.4, 115.6), fed at the 50 and 62 bump points
   error   record: runs/signoff.csv has no row for frx_top, since the run with --record did not end
   n/a     antenna (no rules in the kit), frozen, rebuilt, faults

With both parts every check of the top has run on top-route-1. The top's port registers are clocked as
far apart as its tree's leaves are, and the tree's far leaves see slow edges at TT where the routed wires
are longest. Its drop comes through the thin m5 straps (0.12 um at 10.8 um) between the m8 straps 40 um
apart, and is worst under the clock buffers.
