top-grt-4: the top on straps at 10.8 um and the gather's scan ports at its west end
==================================================================================

The top was placed on the placed views of context-place-6 and gather-place-5 (commit d6b59c2), with
its M5 straps at 10.8 um and the gather's reset and scan ports moved to the west end of its north
edge. Placement ended at -5.0 ps setup and +17.6 ps hold with ideal clocks. Two trial global routes
ran on that placement, outside the flow, with eight and thirty extra passes.

.. code-block:: text

   adjustment            M2      M3     M4     M5     M6     M7    total
   0.25 on M2 to M7     524       7    480      5  1,161      1    2,178
   0.10 on M6 and M7      6       0      4      0    517      0      527

With the gather's scan ports beside the west band, no net crosses the gather any more (M3, the
vertical layer over it, went from 1,185 tracks over in top-grt-3 to 7). The horizontal overflow at
0.25 lay between x = 75 and 150 um, in the middle band next to the west band and over the lower
half of ``u_context_0``, where every lane to the three partitions beyond it and every pull return
passes. Over the partitions M6 and M7 carry only the top's lanes and the vias down to their grids,
so they now keep 90% of their tracks for the router. With that, 11 gcells overflow, all in the
middle band between x = 75 and 125 um, and the 517 tracks of M6 left after layer assignment are
what the next placement, on the routed views, is judged by.
