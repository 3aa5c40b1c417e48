context-eco-1: the two router markers at sub-bank 1's SRAM pins, mended on the routed database
=================================================================================================

context-route-3 left two shorts on one net, the read address bit 3 of sub-bank 1, which feeds
``rd_addr_in[3]`` of both stacked SRAMs. The router had run one M5 wire along the macros' west edge at
x = 62.124 um and dropped onto each 24 nm pin with a via. The via's M4 enclosure, and on the upper macro a
patch for minimum area, reached past the pin's east edge into the abstract's M4 obstruction, which covers
the whole macro:

.. code-block:: text

   + ROUTED ...
     NEW M5 ( 62124 105420 ) ( * 128076 )
     NEW M4 ( 62124 105420 ) VIA45
     NEW M4 ( 62124 128076 ) VIA45
     NEW M4 ( 62132 128076 ) RECT ( 15 -12 53 12 )
   Short   g_subbank[1].u_pipeline/net2442 and u_ram_low/u_macro at 62.145 105.420 um (M4)
   Short   g_subbank[1].u_pipeline/net2442 and u_ram_high/u_macro at 62.165 128.076 um (M4)

The fix stage (5_4_fix, flow of commit 0b283bc) reads the markers that 5_3_eco left, blocks the layer
above each macro pin that a marker names (M5, the pin plus 0.05 um) while the net is routed again, and
removes the blockages before the database is written. Both pins are now reached along M4 from the west,
with the M5 wire at x = 61.980 um, outside the macro. The stages from floorplan to 5_3_eco were not run
again (make was given ``-o build/frx_context/5_3_eco.odb``), since the scripts of commit f355720 change
every stage's checksum.

The stage found no clock pin over 50 ps at TT and no failing setup path. With the constraints read after
the extracted wires, hold repair put in 6 buffers for endpoints under its 2 ps margin (the worst at
-0.2 ps, ``u_egress_queue/g_entry[4].value[6]``). The router took 13 nets again and went 151, 141, 148
and 0 violations, 54 minutes on 2 threads. The swap stage found no hold miss.

.. code-block:: text

   stage      setup WNS  hold WNS  insertion (slow)  skew   router markers
   5_3_eco    +0.3 ps    +2.1 ps   228 to 263 ps     34 ps  2
   5_4_fix    +0.2 ps    +2.1 ps   228 to 263 ps     34 ps  0
   6_final    -0.4 ps    +2.1 ps   229 to 262 ps     34 ps

The final stage reads the constraints before the extracted wires and so picks another reference register
for the ports, which is why it reads -0.4 ps where sign-off reads +0.8 ps. The regenerated LEF view is byte
for byte that of context-route-3. 33,564 cells (6 more) and 4,938.4 um2 of cell area.

Sign-off (``signoff run signoff/frx_context.toml --record``, lock compared) passed routing on the first
run, which failed only on its pending row, and the row was removed. Figures of sign-off:

.. code-block:: text

   figure                    context-route-3      context-eco-1
   setup SS / TT / FF        +0.7 ps at SS        +0.8 / +48.7 / +75.3 ps
   hold SS / TT / FF         +0.9 ps at worst     +5.2 / +4.0 / +2.1 ps
   router markers            2 shorts on M4       0
   clock-pin slew at TT      not recorded         28.5 ps
   insertion (SS) and skew   not recorded         244 ps mean, 34 ps
   IR drop VDD / VSS         0.68 %               0.68 / 0.68 %
   power (TT, workload)      31.5 mW              31.5 mW

Run again without the row, the context partition signs off: 27 checks pass, SIGNOFF PASS. Nothing of
the partition stays open.
