top-cts-8: a designed clock tree for the top
============================================

The builder's tree reached the top's leaves in five levels, and a clock gate's own subtree added up to
185 ps more, so that the top's registers spread from 450.5 to 685.9 ps at SS in top-route-4. This run
replaces that tree at the top by one that is built level by level in the tree stage, with one insertion
target for every sink. The partitions keep the builder's tree, whose steps moved unchanged into
``clock_builder.tcl``. On the context partition's placement the stage's steps up to the scan reorder gave
the same 6,059 register arrivals (266.3 to 303.1 ps at SS) and 675 clock buffers before and after the move.

Every register is exactly one driver below a tap. A driver is a clock gate or a clone of it, on the
gate's own enable and test enable, that clocks at most 16 of the gate's registers within 45 um (width plus
height), or a leaf buffer for at most 30 free registers within 60 um. Taps take at most 12 gates or 16
leaf buffers of one kind within 60 um, and branches at most 6 taps within 120 um. Groups are formed within
one region (the west, middle or east band, or a channel of the context row), so that no buffer is placed
on a partition. A BUFx24 root stands 1 um above the trunk's end at the gather's north edge and drives the
gather's clock pin and one line of BUFx12 stages for each branch, context pin and the divider's gate. Each
line runs up to the middle of the middle band, along it, and then along its own band or channel.

The target is the latest register's arrival before padding, or a partition pin's arrival plus its
partition's latency (252 ps for a context, 368 ps for the gather), whichever is later. Branches and taps
then get the whole BUFx4 steps (26 ps at SS) that their latest register lacks, drivers the nearest number
of steps to their registers' mean, and partition pins the steps that put their registers on the target.
Every figure is measured on one timing state before that level's chains go in.

Trials
------

The trials ran on top-place-12, the placement of top-route-4, in the stage's own estimate (placement
parasitics, clock wires as m5, arrivals at SS with the 5% late derate), after padding and legalization
and before any repair. Partitions count at their pin's arrival plus the latency above, and the last
column also over their own trees' ranges (228 to 263 ps for a context, 317 to 405 ps for the gather).
Clock slew is read at TT on the same database.

.. code-block:: text

   arrivals at SS, ps     gate CLK       gated registers       free registers       die-wide span   clock    clock  TT slew
                          min    max     min   mean   max      min   mean   max     taken   range   buffers  gates  worst
   top-cts-7 A            370.9  458.5   484.6 543.6  653.4    541.9 565.8  610.8   168.8   168.8   2,879    333    128.6
   1 one tree, x3 30      511.1  685.8   606.5 649.8  712.3    608.3 660.4  705.2   105.8   112.8   2,279    1,216  116.6
   2 regions, x5 16       449.1  510.7   504.5 526.6  554.8    523.2 538.6  557.2    56.6    93.6   1,651    1,539   47.0
   3 as 2, x8 30          450.8  563.2   503.3 540.3  598.4    557.7 572.5  588.5    95.0   119.3   1,284      968  128.6
   4 150 um lines         434.6  499.2   493.9 514.7  541.3    506.1 525.4  541.4    49.0    88.0   1,709    1,539   47.0
   5 as 4, two passes     438.4  500.1   498.5 522.4  543.1    510.0 525.8  541.4    44.6    88.0   2,168    1,539   47.0
   6 100 um lines         432.5  499.2   491.4 513.7  541.3    507.0 522.0  541.5    50.1    88.0   1,645    1,539   47.0
   7 80 um lines          439.0  504.0   499.0 519.1  545.8    512.7 526.4  544.5    46.8    88.0   1,740    1,539   47.0

The A row is top-cts-7's trial A, read the same way on its database, which is not legalized (its slew at
TT on 947 pins over 60 ps). From trial 2 on, the worst clock slew is that of an x5 gate on 16 registers.
Trial 1 bisected the whole die into one tree with x3 gate clones of 30 registers and 80-um repeaters.
Before legalization its registers spread 46.0 ps, and after it 105.8 ps, because its centre points fell on
partitions and legalization moved cells up to 39.5 um. Its x3 clones gave 116.6 ps of clock slew at TT on
13,473 pins. Trial 2 added the regions and lines, x5 clones of 16 registers and taps of one kind. Trial 3
took x8 clones of 30 registers, whose clock pins loaded the taps to 128.6 ps of slew before padding.

The target follows the latest register, which lies at the far end of the west band, 363 um from the root
along the bands. Built and not padded, that register arrived at 535.5 ps with a BUFx12 root and 80-um
stages (trial 2), at 523.5 ps with the BUFx24 root and 150-um stages, at 546.5 ps with 200-um stages and
560.9 ps with 200-um stages of BUFx24. Line stages of 100 and 80 um came to 522.0 and 527.6 ps, and
smaller gate groups or wider branches changed it by under 2 ps. A second pass on the drivers (trial 5)
lifts the gated registers that a pad ahead of their gate clocks less than a step, since the pad sharpens
the slew at the gate's clock pin, but it took 461 more buffers for 2.9 ps of span, and it is not kept.

On global-route parasitics the three line lengths differ. Each tree was routed globally as the stage does
and read again:

.. code-block:: text

   global-route parasitics   top registers        die-wide span
                             min     max          taken   range
   150 um lines (4)          505.4   630.1        124.7   132.6
   100 um lines (6)          541.0   626.5         85.5   102.6
   80 um lines (7)           556.2   633.4         77.2    88.0
   top-route-4, 5_1_grt      577.4   818.6        241.2   259.7

With 150-um stages the branches came out 0.9 to 75.1 ps later than placed, against 46.9 to 110.2 ps with
80-um stages, the common root and trunk accounting for 48.8 ps of either. Trial 7 is taken into the flow.

Tree stage and first global route
---------------------------------

The tree stage and the first global route then ran from top-place-12's ``3_place.odb`` in the branch's
own folder at flow commit ecaee37, one stage at a time at three threads, with make's environment. The
stage reported:

.. code-block:: text

   clock tree: 333 gates with 1206 clones and 127 leaf buffers for free registers
   clock tree: 1665 drivers, 163 taps, 31 branches
   clock tree: 36 lines from the root
   clock tree: insertion target 527.6 ps at SS, latest register before padding 527.6 ps
   clock tree: registers 498.7 to 540.7 ps at SS against 527.6 ps, 1508 pad buffers
   [INFO RSZ-0032] Inserted 8487 hold buffers.
   scan reorder: 21187 hops, 16923 across clock leaves before and 2773 after, 98 hop buffers removed

.. code-block:: text

                                        top-route-4            top-cts-8
   4_cts     cells                      81,821                 79,195
             clock buffers              3,093                  1,951
             clock gates                333                    1,539
             hold buffers               11,269                 8,487
             setup at SS, ps            -150.5 (-0.267 ns)     -147.0 (-0.685 ns)
             hold at FF, ps             +4.6                   +3.7
             slow insertion, report     182.6 to 591.3         153.0 to 509.8
             top's registers, ps        483.9 to 635.4         499.0 to 545.3
             die-wide span, ps          151.5 / 151.5          46.3 / 88.0
             port registers, ps         66.7                   27.1
             clock slew at TT, ps       130.6, 739 over 60     47.0, none over 60
   5_1_grt   setup at SS, ps            -104.1 (-10.086 ns)    -181.3 (-26.317 ns)
             hold at FF, ps             -80.0 (-75.591 ns)     -24.8 (-4.890 ns)
             overflow                   659                    573
             slow insertion, report     228.3 to 742.2         217.9 to 611.8
             top's registers, ps        577.4 to 818.6         551.7 to 641.6
             die-wide span, ps          241.2 / 259.7          89.9 / 91.6
             port registers, ps         149.3                  46.5

The top's registers, the die-wide span (partitions at their taken latency, then over their own ranges)
and the port registers (the top's 4,076 flops on a port path, largest distance from their mean) are read
by the trials' measure on each database, on placement parasitics at the tree stage and on a global route
of the same settings at the first global route. The report's insertion is midway between early and late
arrival, and its minimum is a partition pin. top-route-4's global route also balanced its pad chains.

The worst setup path at the tree stage is the one of top-route-4, ``pull_ready[3]`` into the clock gate of
``g_pull[3]``'s pull issue, now on the gate and its three clones, which make 579 ps of the 685 ps of TNS.
Read the same way on the global route, 255 endpoints on clock gate enables miss by 10.0 ns in all (24 and
0.8 ns in top-route-4): each egress entry gate's enable, for example, now drives at least 37 copies of the
gate, and each gate is clocked one gate delay ahead of its registers.

Decision
--------

At the tree stage, on the stage's own estimate, the designed tree meets the specification's clock
targets:

.. code-block:: text

   at SS unless noted                  limit    4_cts
   insertion, top's registers, ps      595      545.3
   insertion, partitions, ps           595      570.1 (the gather's latest over its own range)
   insertion, divided clock, ps        714      528.6
   skew, die-wide, ps                  100      46.3 (88.0 over the partitions' own ranges)
   port registers from their mean, ps  44.4     27.1
   clock-pin slew at TT, ps            60       47.0

It uses 1,142 fewer clock buffers and 2,782 fewer hold buffers than top-route-4's tree stage and keeps
the same worst setup path, so it is kept in the flow for the top.

On global-route parasitics the same tree spreads to 89.9 ps and reaches 641.6 ps, which would miss the
595-ps insertion limit and the port-skew bar if detailed routing read the same. top-route-4's global
route read its clock about 100 ps slower than its extracted wires, so that figure is not taken as the
routed one. The target itself is set by the far end of the west band, 363 um from the root, and no line
length or group size tried brought the latest unpadded register below 517 ps.

Not run
-------

Detailed routing, extraction, the final stage and sign-off were not run on this tree, so its routed
insertion, skew, port skew and clock slew, and flat timing, are not known. Clock slew at TT was read on
placement parasitics only. The equivalence check, the scan shift simulation and the ECO stage, which
joins new flops to existing clock leaves, were not run against the 1,206 gate clones. Setup and hold were
not repaired on the global route, as in top-route-4 (``global_route_timing_repair`` 0). The partitions'
latencies and own ranges are those of their records, not measured again.
