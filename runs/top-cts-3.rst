top-cts-3: the top with port registers seeded at its edges, chains reordered along the clock leaves
====================================================================================================

top-place-9 placed the top again from its floorplan, on the routed views of context-route-3 and
gather-route-3 (flow of commit 252ca5d, 8 threads). Before global placement the 2,948 registers on the
data ports (1,844 on the west edge, 1,104 on the east edge) were set beside their pins in eight columns
and held there while the placer ran. The tree stage then built the top's tree as in top-cts-2 and
ordered each scan chain again along the clock leaves.

.. code-block:: text

   3_place   64,768 cells, 70.35%; setup -16.7 ps (TNS -36.9 ps) with ideal clocks, hold -56.7 ps
             worst pull_ready[6] -> g_pull[6].u_pull_issue/read_pointer[4]
             scan stitch: 21,211 flops on 24 chains of 883 to 884, 38,428 um of chain wire

   4_cts     gates hooked one level up: 4; gated registers 590.1 ps, free registers 446.7 ps
             register groups padded: 231; registers 590.2 ps on average
             u_context_0 to 3: pins at 348.0, 344.8, 359.1, 355.2 ps, registers near 589.8 to 604.1 ps
             u_gather: pin at 260.7 ps, registers near 621.7 ps
             scan reorder: 21,187 hops, 17,357 across clock leaves before and 2,830 after
             hold: 6,070 endpoints at first (worst -105.3 ps, u_payload_port.in_data[144]), 13,064 buffers,
                   -4.8 ps left (TNS -11.5 ps)
             setup -210.0 ps (5 endpoints, TNS -576.3 ps), worst g_pull[6].u_pull_issue/u_pull_gate ENA
             80,901 cells (3,127 clock buffers), 71.69%; slow insertion 245.7 (partition pins) to 609.3 ps

The gather's pin is fed 31 ps later than its 361-ps latency asks for: the line from the root cannot
reach the pin sooner. In top-cts-2, 15,559 hold misses, nearly all scan hops between registers of
different clock groups, took hold repair to the resizer's buffer limit. With the chains reordered, a hop
crosses leaves 2,830 times instead of 17,357, and hold repair ends. The 24 reordered chains shift clean
on the tree database (``make scan-shift-frx_top`` with the listing of the tree stage: 24 chains of 883
to 884 flops, 1,012 shift cycles, 0 failed).

The worst setup path enters at ``pull_ready[6]`` and ends at the enable of ``g_pull[6]``'s pull
gate, 15.4 um from the west edge. Its OAI21 stands beside the pin, but its output is inverted 250 um
east, by an inverter that also drives the read pointers beside the handle queue, and brought back west
to the gate (89 ps on the last wire, 270 ps of slew). The gate is clocked 186 ps ahead of the mean
and its setup time is 80 to 100 ps at that slew. On a copy of the tree database, an inverter of the
gate's own beside it, fed from the OAI21, took that path from -214.3 ps to a pass; ``g_pull[3]``'s
gate stayed at -148.9 ps, since its OAI21 itself stands far from the pin. The ECO stage now gives such
gates their own inverter.

Global route of this database (top-grt-5) was stopped twice. With 30 passes against overflow, a pass
took 1.3 minutes at first and 7 minutes by the seventeenth. With 5 passes (5 minutes 11 seconds):

.. code-block:: text

   layer   M2     M3     M4     M5     M6     M7     total
   over    8,605  3,201  4,661  1,762  4,451  1,376  24,056

About 23,000 of it lay within 25 um of the west edge, below y = 125 um, where the seeded columns stood
with the port buffers and the hold buffers of the payload inputs, whose registers now sat at their pins
with no wire to delay them. The middle band held about 600. The seeding is taken out again, and the top
is placed as in top-place-8 (top-route-1).
