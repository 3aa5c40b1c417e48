gather-eco-1: clock-pin slew and the last setup misses of the gather, mended on the routed database
=====================================================================================================

gather-route-3 left the gather open on clock-pin slew, setup and IR drop. The first two were mended on
its 5_3_eco database by the new fix stage (5_4_fix) and a wire-neutral swap stage (5_5_swap),
flow of commit 0b283bc. Placement, pins, the power grid and the macros are as in gather-route-3. The
stages from floorplan to 5_3_eco were not run again: the scripts of commit f355720 (the top's tree)
change the checksum of every stage, so make was given ``-o build/frx_gather/5_3_eco.odb`` and the stages
from 5_4_fix on ran by their own rules.

Clock-pin slew. The eight pins over 60 ps at TT were column 7's write address and group registers. They
stand 56 to 129 um east of the rest of column 7's write registers, and the tree behind the column's write
clock gate has no leaf there. They hung on h-tree nets of that gate (``clknet_3_1_0``, ``3_6_0`` and
``3_7_0``), which the tree stage's far-sink rule does not treat as leaves. ``write_group`` sat at the end
of a 129 um branch:

.. code-block:: text

   clknet_3_1_0_gen_column[7].u_column/u_write_gate.gated_clk  driver at (72.4, 39.4) um, 8 loads
     gen_column[7].u_column/write_group$_DFF_P_/CLK at (200, 40) um   38.6 fF   120.4 ps at TT

The fix stage gives every register clock pin over 50 ps at TT a repeater (BUFx12) halfway between its
leaf driver and the pins. Four repeaters went in, three for column 7 and one for column 2's two pins at
58.8 and 59.6 ps. The worst clock pin is now column 7's ``write_group`` at 53.8 ps.

Setup. The flow's constraints took the ports' reference register from placement estimates, so the flow
read ``in_data[166]`` at -19.5 ps where sign-off read -26.8 ps. The fix stage reads the constraints after
the extracted wires. The payload path carried five buffers, four of them hold buffers strung over a
zigzag at the west edge, with 105 ps of hold slack at FF. Hold buffers on a failing setup path are taken
out while the hold slack through them keeps 30 ps: hold11540, hold15196 and hold15195 (33.5, 26.8 and
22.9 ps on the hold path). The second failing endpoint, ``u_scheduler/full_ok[3]`` at -25.5 ps, was met
by one threshold-voltage swap, and that cell's wires were kept, since the same repair in 5_3_eco came back
from a new detour at -25.5 ps. Hold repair then added 7 buffers, one of them on the payload path, where the
moved loads had no extracted wire yet.

The router took 23 nets again and went 536, 260, 258 and 0 violations, 49 minutes on 4 threads. Its
repeaters arrived 8 ps later at FF than estimated, which left two scan paths into column 7's write
address registers short of hold (-2.3 and -0.8 ps). The swap stage gave their launch flops, and one more
flop at +1.8 ps, the RVT flavour of the same layout (3 flops, each with over 240 ps of setup slack), so no
wire changed.

.. code-block:: text

   stage      setup WNS  hold WNS  insertion (slow)  skew   router markers
   5_3_eco    -25.5 ps   +1.6 ps   317 to 405 ps     88 ps  0
   5_4_fix     +2.4 ps   -2.3 ps   317 to 405 ps     89 ps  0
   5_5_swap    +1.1 ps   +2.0 ps   317 to 405 ps     89 ps
   6_final     +2.7 ps   +2.0 ps   317 to 405 ps     89 ps

The regenerated LEF view is byte for byte that of gather-route-3. 54,246 cells (8 more than
gather-route-3) and 7,102.8 um2 of cell area.

Sign-off (``signoff run signoff/frx_gather.toml --record``, lock compared) passed slack and clocks on
the first run, which failed only on their two pending rows, and these were removed. Run again without
them, it stays open on IR drop alone (SIGNOFF OPEN). Figures of sign-off:

.. code-block:: text

   figure                    gather-route-3             gather-eco-1
   setup SS / TT / FF        -26.8 / +88.3 / +130.3 ps  +0.2 / +89.3 / +129.6 ps
   hold SS / TT / FF         +5.1 / +5.9 / +1.6 ps      +4.9 / +5.8 / +2.0 ps
   failing setup endpoints   2 of 15,608                0
   clock-pin slew at TT      120.4 ps, 8 pins over 60   53.8 ps, 0 pins over
   insertion (SS) and skew   346 ps mean, 88 ps         346 ps mean, 88 ps
   port skew                 28.2 ps                    28.3 ps
   router markers, DRC       0, 0                       0, 0
   IR drop VDD / VSS         1.36 / 1.40 %              1.36 / 1.40 %
   power (TT, workload)      110.4 mW                   110.5 mW

The worst setup path at SS is now the payload input ``in_data[338]`` into ``u_ingress/beat_data[338]``, at
+0.2 ps. It did not fail before, so its hold buffers stayed. IR drop stays open under
its row: the fix stages leave the grid as it was, and the drop sits at column 2's group-1 SRAM, which the
M6 straps at 5.4 um feed.
