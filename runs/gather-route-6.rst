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

Global route ran its 30 passes against overflow, as in gather-route-4 and -5, and was followed by the
stage's repair. The stages after it had not ended when the session's time ran out, so this run has no
routed figures and the gather is not signed off on this RTL. The signed-off layout remains that of
gather-route-5, on the RTL before the mend.
