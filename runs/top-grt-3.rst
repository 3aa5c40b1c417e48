top-grt-3: the top on the scanned partitions
============================================

top-place-6 places the top with scan flops (24 own chains) against the placed views of
context-place-5 and gather-place-4, with the partitions' gather-facing pins lined up (top-grt-2).
The die grew to 452.90 x 266.49 um (1.70:1) with the taller partitions. Placement ended at
-33.5 ps, on paths that the next placement removes:

.. code-block:: text

   slack    depth startpoint                    endpoint
   -33.5    5     u_context_3/scan_out[4]       scan_out[52]
   -25.3    7     u_reset.core_rst_n$_DFF_P_/QN u_context_3/rst_n
   -0.4     13    g_pull[1].u_pull_issue/handle_room  u_crossbar/req_data[134]

The scan outputs of ``u_context_3`` ran about 400 um to their pins under the west band; the ports of
``u_context_2`` and ``u_context_3`` move under the east band. Synthesis had merged the five reset
registers, one per destination, into one, which then had to reach every partition's reset pin;
they are now kept apart in the RTL.

The trial global route (M2 to M7, adjustment 0.25, eight extra passes, 13 minutes) left 4,498
tracks of overflow after layer assignment, against 5,832 in top-grt-2, and the middle band along the
gather's north edge is clean.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      1293895   430001      33.23%       4 /  0 /  615
   M3      1759459   472942      26.88%       0 /  6 / 1185
   M4      1349019   500855      37.13%       3 /  0 /  763
   M6      1326643   346011      26.08%       7 /  0 / 1658
   Total   8769281  1983018      22.61%      14 /  9 / 4498

Two causes remain. The horizontal overflow lies west of and over ``u_context_0`` (x = 60 to 160 um,
y = 80 to 220 um), where the crossbar's lanes leave the west band for the three partitions beyond it;
the nets are the crossbar's and the lane queues' heads. And eleven nets from the gather's scan ports,
in the middle of its north edge, to buffers under the west band were routed straight across the
gather, where the router again found no vertical capacity (1,443 gcells). The gather's scan ports
belong at the west end of its north edge, and the crossbar's lanes need a path of their own through
the middle band, which the next floorplan must give them.
