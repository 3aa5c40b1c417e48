gather-route-5: the gather partition rebuilt from a clean checkout
==================================================================

The gather was built again from synthesis to its views with the committed flow (checkout of commit
fe73d96, ``make final-frx_gather views-frx_gather THREADS=4 ROUTE_THREADS=8``), beside the context's
rebuild (context-route-4) on the same machine. The stages repeat gather-route-4: the same tree, the same
detailed-route figures and the same repair in the ECO and fix stages. Its row of sign-off figures
replaces the one of gather-eco-1, which was the last recorded.

.. code-block:: text

   stage      ended   setup WNS   hold WNS  insertion (slow)    skew     cells   router markers
   4_cts      16:13
   5_1_grt    16:26   -114.6 ps   +4.9 ps   327.4 to 398.4 ps   71.0 ps  53,576
   5_2_route  17:24   -110.1 ps   -7.6 ps   297.4 to 366.6 ps   69.2 ps  53,576  0
   5_3_eco    18:15   -11.1 ps    +1.9 ps   297.9 to 367.1 ps   69.1 ps  53,647  0
   5_4_fix    18:44   +2.2 ps     +0.4 ps   297.8 to 367.1 ps   69.3 ps  53,656  0
   5_5_swap   18:47   +2.2 ps     +2.0 ps                       69.3 ps  53,656
   6_final    18:48   -2.6 ps     +2.0 ps                       69.3 ps  53,656

The detailed route took 55 minutes at 8 threads (21.7 GB at peak), and the partition 2 hours 56
minutes from synthesis to the final database. The final stage reads the constraints before the
extracted wires and picks another reference register for the ports, which is why it reads -2.6 ps where
sign-off reads +2.2 ps, as in gather-route-4.

Sign-off
--------

``signoff run signoff/frx_gather.toml --record``: SIGNOFF PASS, 28 checks passed.

.. code-block:: text

   setup SS / TT / FF        +2.2 / +93.0 / +125.2 ps
   hold SS / TT / FF         +12.1 / +7.5 / +2.0 ps
   insertion (SS) and skew   321.1 ps mean, 69.3 ps; port skew 37.0 ps; clock slew at TT 49.2 ps
   IR drop                   0.80% (5.62 mV)
   power (TT, workload)      110.3 mW
   cells                     45,771 synthesized, 53,658 placed
   router markers, DRC, LVS  0, pass, pass
   bench, coverage, mutants  15 of 15, 100% lines and branches, 90% and 95% caught

The gather's own tree still spans 69.3 ps, which leaves about 31 ps of the die-wide 100 ps for the
top's tree and the other partitions.
