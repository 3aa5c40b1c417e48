top-grt-1: trial global route of top-place-4
============================================

A global route of the top-place-4 database (signal layers M2 to M7, an adjustment of 0.25 on every
layer, eight extra iterations) was run to find where the top's congestion lies. It ended in 9 minutes
with 12,478 overflowed tracks.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M3       1712533   391343      22.85%       0 /  2 / 6375
   M6       1269323   276124      21.75%      15 /  0 / 5756
   M7       1657240    23179       1.40%       0 /  0 /    0
   Total    8543395  1766382      20.68%      19 /  4 / 12478

Of the overflowed gcells in the congestion report, 6,125 are vertical, and all of them lie over the
gather, where the router found no vertical capacity at all (capacity 0 in every entry). Their nets are
the scan ports (6,250 entries), ``rst_n``, ``scan_en`` and ``clk``, whose pins stood on the south edge
under the gather (0.30 to 0.70 of the width) and had to cross it to reach the context row and the west
band. The horizontal overflow was small, about 140 tracks, in the middle band under ``u_context_0`` and
``u_context_1`` where the crossbar's outputs turn north.

The cause of the zero capacity over the gather was not found: its abstract blocks M1 to M6 only, and
M7 is free there. Rather than depend on it, every south pin of the top now lies under the west band
(clock at 0.095 of the width, AXI4-Lite from 0.01 to 0.09, reset and test pins from 0.10 to 0.145), and
no top net has a reason to cross the gather. The placement density went from 0.60 to 0.50 to spread the
crossbar's cells in the middle band. Both changes are judged in top-grt-2.
