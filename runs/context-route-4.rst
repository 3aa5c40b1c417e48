context-route-4: the context partition rebuilt from a clean checkout
====================================================================

The machine's build folder was empty, so the context partition was built again from synthesis to its
views with the committed flow (checkout of commit fe73d96, ``make final-frx_context views-frx_context
THREADS=4 ROUTE_THREADS=6``), beside the gather's rebuild and other work on the same 15 cores. No file of
the context's flow changed since context-eco-1 except the ECO route's listing of nets that miss a pin
(DRT-0206), which found nothing to list here.

The rebuild repeats context-eco-1 figure for figure. The detailed route again ends with the two shorts
of sub-bank 1's read address bit 3 at the SRAM pins (2 markers after 64 passes), the fix stage again
mends them with the macro pin blockage (151, 141, 148 and 0 violations), and sign-off writes the same
18 figures into the table of sign-off figures, unchanged to the last digit.

.. code-block:: text

   stage      ended   setup WNS  hold WNS  insertion (slow)  skew     cells   router markers
   4_cts      15:59
   5_1_grt    16:07   -1.2 ps    +1.7 ps                     35.9 ps  33,552
   5_2_route  16:51   -5.9 ps    +1.3 ps   227.7 to 262.2 ps 34.4 ps  33,552  2
   5_3_eco    17:20   +0.3 ps    +2.1 ps                     34.2 ps  33,558  2
   5_4_fix    17:43   +0.2 ps    +2.1 ps                     33.7 ps  33,564  0
   6_final    17:46   -0.4 ps    +2.1 ps                     33.7 ps  33,564

The detailed route took 40 minutes at 6 threads (peak 12.1 GB), and the whole partition 1 hour 54
minutes from synthesis to the final database, with 14 more minutes for the views. In the session before,
the same stages took over 5 hours on a machine that was also running the gather's route and the top's
repair, and that build was lost before it ended.

Sign-off
--------

``signoff run signoff/frx_context.toml --record`` (11 minutes): SIGNOFF PASS, 28 checks passed.

.. code-block:: text

   setup SS / TT / FF        +0.8 / +48.7 / +75.3 ps
   hold SS / TT / FF         +5.2 / +4.0 / +2.1 ps
   insertion (SS) and skew   243.7 ps mean, 33.7 ps; port skew 18.7 ps; clock slew at TT 28.5 ps
   IR drop                   0.68% (4.77 mV)
   power (TT, workload)      31.5 mW
   cells                     29,536 synthesized, 33,571 placed
   router markers, DRC, LVS  0, pass, pass
   bench, coverage, mutants  15 of 15, 98.9% lines and 98.3% branches, 90% and 80% caught
