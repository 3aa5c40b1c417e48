top-ir-2: where the top's static drop comes from, and grids that lower it
=========================================================================

An analysis outside the flow, on the grid of commit 323afae (the grid of top-route-5 to top-route-10).
No stage was run again and no sign-off was run on any of the grids below, so none of these figures
is a sign-off figure.

Method
------

The final database of top-route-9 carries the same grid as the current flow. OpenROAD's
analyze_power_grid solved each rail on it at 0.7 V with the per-instance power of that database's
partial sign-off run (264.6 mW in all, 28.3 mW of it the top's own cells, 31.5 mW each context and
110.3 mW the gather), the layer resistances that the sign-off's report gives, and the bump points of
the configuration's ``[power]`` table. For the candidate grids, the supply wiring was stripped from a
copy of that database, flow/scripts/pdn.tcl was run on it with the candidate's straps, and the bump
points were written again by scripts/bump_sources.tcl.

With each partition's power in the solve, the VDD drop reproduces the sign-off's figure of the
current grid: 86.26% at ``u_gather``. The solver draws a partition's whole power at the nodes of its
supply pins along a line through its centre. For the gather that is its M6 pins at x = 248.94 um,
which the top reaches through its M9 straps at x = 232.16 and 272.16 um, fed from bumps at
y = 112.16 um and carrying up to 36.9 mA each down to the gather. The gather's own run reads 0.80% for
the same power drawn over its whole grid, so most of this figure is the load model and not the
layout. The contexts read 10.5 to 10.7% the same way.

The top's own share was read with every partition's power set to zero.

Results
-------

.. code-block:: text

   grid                                          VDD own   VSS own   VDD with partitions
   current (M5 0.12 um at 10.8, M8 and M9 at 40)  4.92%     8.75%     86.26%
   c: extra VDD M8 set, extra VSS M9 set          3.51%     8.74%     not run
   d: M9 lattice moved 12.84 um east, extra       3.33%     3.82%     38.83%
      VDD M8 set at y = 4.5 um + 40 k
   e: d, with M5 straps 0.216 um wide             2.37%     2.39%     not run

On the current grid the worst VDD drop, 34.4 mV, sits at the clock tree's line buffers at
(248.45, 78.57), on the middle band's south edge. The VDD M8 row below the band lies over the gather and
is cut there, so the band's south half is fed over its 0.12-um M5 straps from the row at y = 112.16,
34 um away. The worst VSS drop, 61.2 mV, sits in the east band's south half at (424.0, 37.8): with M9
straps at a 40-um pitch for each rail, the 30-um band holds only a VDD column, so its VSS M8 rows
below y = 92 reach a bump only through an M9 strap that pdngen adds off the bump lattice and then along
the M8 row at y = 92.16 to the bump at x = 412.16.

Candidate c kept the bump lattice and lost the east band's VDD M9 strap to the new VSS one, which pdngen
cut below y = 94, so its VSS figure did not move. Candidate d moves the M9 lattice so that both rails
have a column and bumps in the west and east bands, and adds a VDD M8 row in the middle band's south
half (y = 84.5): both own figures drop to 3.3 to 3.8%, the worst now at the line buffers at
(201.5, 100.7) and a leaf buffer at (126.0, 112.3), both fed over M5. Widening M5 to the next width
the platform allows (0.216 um) brings both rails to 2.4%, still over the top's 2.0% share.

Candidate e at global route
---------------------------

Candidate e was built into the flow in a copy of the repository (a strap set in flow/scripts/pdn.tcl may
name its nets) and the top was run from its floorplan to global route on the same synthesized netlist
and partitions as top-grt-10 (``make build/frx_top/5_1_grt.odb THREADS=4``):

.. code-block:: text

   stage           top-grt-10 (current grid)        candidate e
   placement       -39.4 ps, TNS -0.062 ns          -1.5 ps, TNS -0.005 ns
   tree            -19.2 ps, TNS -0.686 ns          -32.4 ps, TNS -1.335 ns
   global route    -105.8 ps, TNS -53.48 ns, 273    -125.0 ps, TNS -58.05 ns, 308 overflowing gcells
   hold at GR      -19.4 ps                         -17.4 ps

The wider M5 straps and the new M8 row's via stacks cost 19 ps and 35 overflowing gcells at global
route, about the spread between runs of one grid, for an own drop that still misses the top's 2.0%
share. No later stage was run, so the grid stays as it is.

What was not run
----------------

Candidates c and d were not placed or routed, and e was not solved with the partitions' load. With that
load, candidate d still read 38.83%, so on none of these grids does the sign-off's figure come near the
limit.
