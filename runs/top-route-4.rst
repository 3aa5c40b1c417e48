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
