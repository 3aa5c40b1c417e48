top-route-9: the pull ports' skid registers at their pins, on the rebuilt partitions
===================================================================================

The top of commit 72febbc (RTL and flow), built with ``make final-frx_top THREADS=4 ROUTE_THREADS=8``
on the partitions' databases and views of context-route-4 and gather-route-5, the partition pins
clocked for their rebuilt latencies (246 and 332 ps). Against top-route-6 it changes the pull port: a
skid register beside the pull register, both placed at the pins before global placement, with the
handle queue read on registered state (top-route-8 gives the cause), and the outline frozen at
452.30 x 266.49 um (452.25 x 266.49 um as snapped to the site grid; the skid registers had grown the
outline to 455.33 x 268.11 um at the first placement of this run, which was stopped and placed again).

Beside it, the pull port's block variant (the crossbar's registers in a 12 x 93 um column west of
``u_context_0``, top-grt-9b) read +1.1 ps at global placement and -42.5 ps at the tree stage, and its
repair after global route stopped in legalisation (DPL-0036 on 11 repeaters of ``g_pull[1]``), so it was
not judged at global route.

Stages
------

Each row is the stage's own report (setup at SS, hold at FF, both corners loaded).

.. code-block:: text

   stage                setup (ps)  TNS (ns)   hold (ps)  overflow  markers  worst endpoint
   global placement     +2.1        0          n/a        n/a       n/a
   detailed placement   +0.2        0          +18.9      n/a       n/a      cpl_data[229] (output)
   tree                 -98.4       -0.750     +1.1       n/a       n/a      g_completion[1] out gate clone 7 ENA
   global route         -133.6      -14.931    -20.0      206       n/a      the same, from cpl_ready[1]
   detailed route       -186.5      -44.716    -151.0     206       0        u_crossbar req_data[545]
   repair (5_3_eco_top) -84.5       -0.498     +3.5       n/a       n/a      g_completion[1] out gate clone 7 ENA

   top-route-6, for comparison
   tree                 -135.7      -1.10      +4.6
   global route         -246.8      -39.29     -30.8      271
   detailed route       -245.4      -92.20     -147.0     271       0

The tree put every top register within 513.3 to 556.6 ps at SS on placement estimates, against an
insertion target of 542.8 ps (1,190 gate clones, 143 leaf buffers, 1,484 pad buffers). Its repair
started from -215.2 ps at a lane queue's head gate enable and ended with the completion port's gate
enables from ``cpl_ready[1]`` as the only misses.

The repair stage on the detailed route (clock trim, slew, setup, hold, setup again; flow/scripts/eco_top.tcl)
read, at SS:

.. code-block:: text

   routed          setup -186.5 ps, hold -21.2 ps
   clock trim      setup -189.0 ps, hold -24.1 ps
   repair_design   setup -129.6 ps (1,271 endpoints, worst u_crossbar/req_data[546])
   setup           setup -84.5 ps (55 endpoints)
   hold            hold +9.9 ps at SS, +3.5 ps at FF, +8.2 ps at TT
   setup again     setup -84.5 ps on 9 endpoints, all g_completion[1]'s output gate clones from cpl_ready[1];
                   +116.5 ps at FF, +43.8 ps at TT
   cells added 3,017, moved or resized 172, removed 37; nets touched 6,018 of 89,248 (6.7%)

So on the repair's estimates the crossbar's request paths, which no repair had closed in top-eco-2 to -4,
now close, and the only misses left are the clock gate enables of one completion port. Those come from a
port that arrives 445 ps into the cycle while the gate is clocked a gate delay ahead of the port
registers, which no repair can mend: commit b68284e takes the credit ports' output register off its
gate (top-grt-10).

The incremental route after the repair (5_4_eco_route) then read setup -56.4 ps, TNS -3.70 ns and hold
-9.0 ps with no router marker, on the nets that it routed. It stopped twice before that: at DRT-1231 (a pin of g_lane[3]'s queue tail[30]
without access, listed by the stage) and in the router's post processing at DRT-0206 on the net
``u_crossbar/_04759_``. The router prints that net on its console and not through its logger, so the
stage's own listing of broken nets stayed empty; the net was taken from the stage's log into the listing
and the stage run a third time.

Final database and checks
-------------------------

On the final database of the third run, started at commit b68284e with the flow of 72febbc:

.. code-block:: text

   make scan-shift-frx_top     24 chains of 903 to 904 flops, 1,032 shift cycles, 24 passed
   make clock-report           PASS: die-wide 440.6 to 517.2 ps at SS (skew 76.6 ps), the top's own
                               21,580 registers 446.2 to 493.9 ps (47.7 ps), contexts 440.6 to 484.8 ps,
                               gather 447.2 to 517.2 ps, axil_clk 453.5 to 458.2 ps
   make flat-timing            UNMEASURED: 3,049 loaded drivers without parasitics, first the outputs
                               of clkbuf_trim_pad_0 to _1014

The flat timing check found the fault of this database: 3,019 signal nets have no wire, 1,518 of them
the outputs of the clock trim's pads, which the repair stage made; the stage's next run found 3,017 of
its 6,023 touched nets without a wire. The incremental route takes up only nets changed in its own
session, and those nets had no wire to take off. The clock report read the trim nets without
parasitics, so its pass is not counted. Commit a692c6e takes each touched net without a wire off its
driver and puts it back after the incremental route starts, and fails the stage on any signal net left
without a wire. Run again on that commit (top-route-9c), the stage took up 3,017 such nets, routed,
and then stopped on its own check: 3,019 signal nets still had no wire, first
``u_crossbar/_04758_``. Putting a pin back does not bring a net into the incremental route, so the
nets that the repair stage makes are still not routed, and the top has no valid final database.

``signoff run signoff/frx_top.toml --only`` (every check but drc and lvs) on that database read the
following before it was stopped, once the fault was known, with macros, routing, ir, clocks,
crossings, constraints, levels and goals not yet reported; drc, run beside it, was stopped too. The
figures are those of a layout with open nets and are not the design's, and none was recorded.

.. code-block:: text

   pass    lock, size, structure, design, equiv (6 of 6), bench (15 of 15), placement, coverage,
           gatesim (24 of 24), rtl, mutants, power, corners, grid
   fail    parasitics: 3,029 of 89,216 loaded nets with no or partial parasitics at every corner
   open    slack: setup at SS -56.7 ps on 251 of 46,627 endpoints (TNS -3.71 ns), cpl_ready[1] to
           g_completion[1]'s output gate clone 7; hold at FF -19.5 ps on 46 endpoints, at SS -6.8 ps
           on 2, shift hold at FF -23.9 ps on 84
           electrical: slew over 320 ps on 57 pins at SS (52 at TT, 56 at FF), worst 609.9 ps
