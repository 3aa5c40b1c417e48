top-route-5: the designed clock tree, routed
============================================

The placement of top-route-4 (top-place-12) from the tree stage on, with the top's designed tree of
top-cts-8 (flow commit ecaee37): every register one driver below a tap, gate clones of at most 16
registers, taps and branches within one band or channel, and lines of BUFx12 stages at most 80 um apart
from a BUFx24 root at the trunk's end, each level padded to one insertion target. The tree stage and the
first global route are those of top-cts-8's confirming run (3 threads). Setup and hold were not repaired
on the global route. The detailed route ran at 6 threads and the final stage at 6, as in top-route-4, on
the partitions' views of context-eco-1 and gather-eco-1.

.. code-block:: text

   4_cts     79,195 cells (1,951 clock buffers, 8,487 hold buffers; 3,093 and 11,269 in top-route-4),
             setup -147.0 ps, hold +3.7 ps
   5_1_grt   overflow 573 (205 gcells); setup -181.3 ps, hold -24.8 ps
   5_2_route 0 markers after the last pass, 46 minutes at 6 threads, 15.8 GB at peak
   6_final   setup -240.4 ps, hold -166.7 ps (both corners loaded, so the divided clock's latency mixes
             them); slow insertion 115.7 (partition pins) to 505.2 ps (671.9 in top-route-4)

The clock tree
--------------

``make clock-report`` on the final databases of top-route-5, context-eco-1 and gather-eco-1:

.. code-block:: text

   insertion at SS, ps      flops  srams    min     max   skew
   frx_top clk, flat       21,108      0  411.3   515.6  104.3   FAIL
   u_context_0 to 3, flat                 415.3   488.5   34.7   PASS
   u_gather, flat                         415.4   504.8   89.4   PASS
   die clk, flat           52,466     32  411.3   515.6  104.3   FAIL
   axil_clk, flat             107      0  449.6   452.7    3.0   PASS (714)

Every register of the die now lies within 595 ps, 80 ps inside the limit at the latest, and the die-wide
skew fell from 256.6 ps to 104.3 ps, 4.3 ps over the limit. The partitions' registers now sit inside the
top's own span. The estimate of global routing read the top's registers at 551.7 to 641.6 ps, so it
reads this tree about 130 ps slow, as it read top-route-4's about 100 ps slow.

Timing
------

The setup misses at SS are the lanes' request paths into the crossbar that top-route-4 also missed, now
by more. The worst, from g_lane[3]'s ``head_request[7]`` to the crossbar's ``req_data[759]``, launches at
501.2 ps and is captured at 405.7 ps, and its data path takes 991 ps, 155 ps more than the cycle leaves
after uncertainty and setup: an INVx1 drives 12.9 fF at 167.6 ps of slew, and two BUFx6f stages on the
way to the crossbar's register take 175 and 112 ps. No repair has run on these paths since the tree
stage, where they read 147 ps short on estimates. Hold improved with the skew: 608 endpoints at FF
against 5,699, worst -34.7 ps against -81.9 ps.

.. code-block:: text

   make flat-timing   setup at SS -240.4 ps, TNS -74.4 ns, 1,358 endpoints   FAIL
                      hold at FF  -38.2 ps, TNS -7.6 ns, 1,233 endpoints     FAIL
   make scan-shift-frx_top   24 chains, 0 failed (with the 1,206 gate clones)
   make vt-share STAGE=final  slvt 0.0% at every level

Sign-off
--------

``signoff run signoff/frx_top.toml`` on the final database and GDS, started at commit cb56d9a, with --record
(which wrote the top's 19 figures to runs/signoff.csv), every check but drc and lvs; drc ran beside it
with its own --out. The first lvs run was killed by the machine's memory (exit 137) while a partition's
route and the sign-off ran, and lvs ran again alone after them (1,057 s).

.. code-block:: text

   pass    lock, size, design, structure, equiv (6 of 6, with the gate clones), placement, crossings,
           coverage, bench (15 of 15), rtl, gatesim (24 of 24), mutants, power, grid, parasitics,
           corners, macros, exceptions, constrained, sdc, routing (5 of 5), goals (5 of 5),
           drc (3 of 3 on the deck's 249 of 1,242 windows), lvs (7 of 7, every pin and port on its net, the
           partitions to their pins)
   open    slack: setup SS -240.4 ps on 1,354 endpoints (TNS -73.6 ns); output setup at pull_valid[3]
           -43.1 ps; hold SS -36.4 ps on 26 endpoints, TT -34.0 ps on 96, FF -34.7 ps on 608, shift FF
           -34.7 ps on 676 (a scan hop in g_pull[7])
           electrical: slew over 320 ps on 626 pins at SS (130 at TT, 111 at FF), worst 728.2 ps at
           g_completion[0]'s entry 0 value[15]
           clocks: port skew at SS 47.5 ps against 44.4 ps on 18 of 4,000 port registers; clock slew
           at TT 72.2 ps against 60 ps on 22 pins (g_lane[1]'s queue tail[109])
           ir: 86.4% on VDD and 58.3% on VSS at u_gather's one node, as in top-route-3 and -4
           levels: the gather's own run is open on its IR
   power   259.1 mW on the workload

Among the top's own cells the IR solution reads at most 34.9 mV (4.98%) on VDD at clkbuf_line14_0
(248.5, 78.6), the clock line buffer 40 um north of the gather's one-node load, and 49.5 mV (7.07%) on
VSS at (439.6, 31.3) in the east band's south end (28.0 and 41.0 mV in top-route-4).

.. code-block:: text

                                  top-route-4     top-route-5
   clock buffers                        3,093           1,951
   hold buffers                        11,269           8,487
   die-wide insertion at SS, ps   429.3 - 685.9   411.3 - 515.6
   die-wide skew at SS, ps              256.6           104.3
   router markers                           0               0
   setup at SS, sign-off, ps           -181.6          -240.4
   hold at FF, sign-off, ps             -81.9           -34.7
   flat setup / hold, ps       -181.6 / -97.5   -240.4 / -38.2
   slew misses at SS                      492             626
   port skew at SS, ps                  120.8            47.5
   clock slew at TT, ps                 148.6            72.2
