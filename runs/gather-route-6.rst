gather-route-6: the gather with the egress mend of commit cfe4c66
==================================================================

The gather's RTL changes for egress at one beat per cycle (carry reads paired across the macro groups,
read stages that close up behind a held beat, the head status held while the entry behind it is
evaluated). Synthesis gives 47,513 cells against 45,771 in gather-route-5, and the outline stays at the
frozen 347.54 x 74.79 um, which the floorplan script now takes as the partition's height. The run is
``make final-frx_gather views-frx_gather THREADS=6`` on the flow of commit cfe4c66.

Two earlier versions of the RTL were placed and stopped:

.. code-block:: text

   version                                   cells (synth)  start util.  setup at placement
   head and next entry checked in every      51,394         50.0%        not placed: outline grew to 78.30 um
     column (8 checks per column)
   one check per partition, its entry        47,329         47.8%        -83.4 ps, TNS -9.44 ns
     chosen from this cycle's head status
   the choice registered (this run)          47,513         47.8%        -3.7 ps, TNS -0.021 ns

With eight checks per column the die grew past the frozen outline (the goal allows 26,000 um2), so the
column checks went back to one per partition, each on the entry that the scheduler chooses. Chosen from
the head's status in the same cycle, the worst path ran from a column's check register across the die
to the scheduler, through the choice, and back out to every column's check (23 levels):

.. code-block:: text

   -83.4    23    gen_column[4].u_column/check_done[3]   gen_column[4].u_column/check_done[3]
   -76.5    20    gen_column[7].u_column/check_done[0]   u_scheduler/egr_done_tag[7]

The choice is now a register, set from the head's status of the cycle before, and the drop's tag is
loaded from the head in every cycle, so neither path crosses the die twice. Placement then reads
-3.7 ps (``u_scheduler/stage_user[9]`` to ``plan_count[1]``), hold +17.4 ps with ideal clocks, 48.75%
placed.

Global route did not converge. After its 30 passes against overflow 762 gcell overflows remained,
where gather-route-5 left 3:

.. code-block:: text

   layer   usage    overflow
   M2      54.5%    94
   M3      48.9%    78
   M4      47.9%    243
   M5      14.8%    131
   M6      38.3%    216
   total   40.9%    762     (gather-route-5: 3)

The stage's repair then started at -197.1 ps on 491 endpoints (worst ``landed_data[47]``) on those
wires and had not ended its first pass after 30 minutes, so the run was stopped there. Of the 512 gcells in the congestion report, 406 lie in the north-west corner
(x below 10.3 um, y 50.2 to 74.1 um), on the nets of the ingress pins (``in_data``, ``in_keep``,
``in_user``), the ingress logic and their buffers. That corner holds 1,048 of the ingress's cells and
1,744 others (the first column's and buffers), and none of the scheduler's or the egress's, whose
cells sit at a mean x of 183 and 304 um. The ingress is unchanged, so the cause is the denser
placement around it at 47.8% start utilization against 46.9%, which is not yet confirmed by a run;
the next run is to widen or pad the west gap. The gather has no routed figures on this RTL
and is not signed off on it; the signed-off layout remains that of gather-route-5, on the RTL before
the mend. The picture (runs/gather-route-6.png) is the placement's density map.
