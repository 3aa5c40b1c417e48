top-route-4: the clock trunk over the gather, the pad chains balanced on the first global route
==============================================================================================

The placement of top-route-2 and -3 (top-place-12) from the tree stage on, at flow commit 94b1f91: the
clock pin drawn on M7 across the gather as the trunk, each partition pin fed from the end of the root's
input net nearer to it (top-cts-7, trial A), the test enable buffered at the tree stage, and on the
first global route the pad chains of the tree stage balanced on the routed clock nets before the
design is routed again and repair_design runs. Setup and hold are not repaired after the tree stage:
repair_timing on global-route parasitics had not finished its first pass over 1,280 endpoints after 23
minutes and was stopped (the run's first global-route start). The stages ran one at a time in their own
folder with make's environment (tree stage and global route 4 threads, detailed route 8).

.. code-block:: text

   4_cts     81,821 cells (3,093 clock buffers, 11,269 hold buffers, 11,783 in top-route-3), setup -150.5 ps,
             hold +4.6 ps; slow insertion 182.6 (partition pins) to 591.3 ps (639.6 in top-route-3);
             1,973 buffers on the test enable's tree
   5_1_grt   pad chains balanced: 271 chains, 141 buffers removed, 271 added, one group still late;
             overflow 659 (M6 495); setup -104.1 ps, hold -80.0 ps (top-route-3: -221.6 and -125.5)
   5_2_route 37,094 violations, then 6,758, 5,281, 202, 5, 5 and 0 at the seventh pass; 43 minutes
   6_final   setup -181.6 ps, hold -189.2 ps (both corners loaded; top-route-3 -318.7 and -197.9);
             slow insertion 132.4 (partition pins) to 671.9 ps (731.6 in top-route-3)

The clock port's net no longer crosses the gather: the router joins the pin at its north end, and the
detailed route ends with no marker (16 in top-route-3, all on that net). On the extracted wires at SS,
with the top alone, the registers behind gates of up to 40 registers arrive at 473.1 to 663.2 ps, those
behind gates of 41 to 170 at 503.5 to 720.2 ps and the credit ports' 587-register groups at 533.1 to
562.8 ps (top-route-3: 514.2 to 735.1, 524.7 to 782.0 and 567.3 to 637.0 ps).

The balance on global-route parasitics measured the top's registers at 697.4 ps on average, against
about 590 ps on the extracted wires after detailed routing, so that estimate reads the clock about 100 ps
slow. It still moved every chain toward the mean, and the spread of the gated registers fell from 267.8 to
247.1 ps, but the tree's late tail behind gates of 41 to 170 registers is not reached by any chain and
stays.

Sign-off
--------

``signoff run signoff/frx_top.toml`` on the final database (from 5_2_route) and GDS at commit 214c1a9,
in three runs side by side, each with its own --out and the lock compared: every check but drc and lvs
(with --record, which wrote the top's 19 figures to runs/signoff.csv), drc alone and lvs alone. The
first lvs run was killed by the machine's memory (exit 137) while the others ran, and lvs ran again alone
after them (1,090 s).

.. code-block:: text

   pass    lock, size (61,339 cells against 84,000), design, structure, equiv (6 of 6), coverage,
           bench (15 of 15), gatesim (24 of 24), grid, rtl, mutants, placement, power, parasitics,
           corners, macros, constrained, sdc, crossings, goals (5 of 5, the die area among them),
           routing (no open or short; its pending row goes), drc (3 of 3 on the deck's 249 of 1,242
           windows), lvs (every pin and port on its net, traced through the GDS's metal and vias, the
           partitions to their pins; its pending row goes)
   open    slack: setup SS -181.6 ps on 971 endpoints, met at TT and FF; hold SS -85.0 ps on 743,
           TT -76.0 ps on 1,817, FF -81.9 ps on 5,699; output setup and the shift output hold at
           axil_clk_out pass (the port is a generated clock in shift now)
           electrical: slew over 320 ps on 492 pins at SS (808 in top-route-3), worst 710.2 ps
           clocks: port skew at SS 120.8 ps against 44.4 ps on 830 of 4,001 port registers (136.8 ps),
           clock slew at TT 148.6 ps against 60 ps on 901 pins (159.2 ps on 961)
           ir: 86.4% on VDD and 58.3% on VSS at u_gather (248.94, 38.8), as in top-route-3
           levels: the gather's own run is open on its IR
   n/a     frozen, antenna (no rules in the kit), rebuilt, faults
   power   253.9 mW on the workload

The power and IR figures are the same as top-route-3's, so neither came from the clock net's short. The
sign-off counts each partition with the power of its own run (each frx_context 31.49 mW, frx_gather
110.5 mW; with the top's 17.4 mW that is the 253.9 mW), where top-route-1's run, before the partitions
had routed sign-off runs, counted the top's cells alone (17.5 mW). Its IR solution reports each partition
at one node at its centre, so the gather's 110.5 mW reads 605 mV there. Among the top's own cells the
same solution reads at most 28.0 mV (4.0%) on VDD at the west band's south end and 41.0 mV (5.9%) on
VSS at (424.0, 31.9) in the east band, which lost its three VSS bumps off the 40-um lattice.

The project's own checks on top-route-4 with context-eco-1 and gather-eco-1:

.. code-block:: text

   make clock-report   insertion at SS, ps      flops  srams    min     max   skew
                       frx_top clk, flat       21,108      0  450.5   685.9  235.4   FAIL
                       u_context_0 to 3, flat                 456.1   527.8   34.7   PASS
                       u_gather, flat                         429.3   518.7   89.4   PASS
                       die clk, flat           52,466     32  429.3   685.9  256.6   FAIL
                       axil_clk, flat             107      0  519.1   524.3    5.1   PASS (714)
   make flat-timing    setup at SS -181.6 ps, TNS -72.4 ns, 1,803 endpoints   FAIL
                       hold at FF -97.5 ps, TNS -163.3 ns, 6,656 endpoints    FAIL
   make scan-shift-frx_top   24 chains, 0 failed
   make vt-share STAGE=final slvt 0.0% at every level

.. code-block:: text

                              top-route-3   top-route-4
   router markers                      16             0
   routing and lvs                   fail          pass
   setup at SS, sign-off, ps       -318.7        -181.6
   hold at FF, sign-off, ps        -106.3         -81.9
   flat setup / hold, ps     -318.7 / -121.0   -181.6 / -97.5
   die-wide insertion, ps     459.0 - 744.8   429.3 - 685.9
   port skew at SS, ps              136.8         120.8
   slew misses at SS                  808           492
   hold buffers                    11,783        11,269
