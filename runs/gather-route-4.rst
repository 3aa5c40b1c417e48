gather-route-4: the gather's tree balanced by gate, SRAM buffer and leaf
========================================================================

gather-route-4 builds the tree of gather-place-7 and routes it. The tree of gather-route-3 spread over
72.7 ps at its own stage (334.6 to 407.3 ps at SS, midway between early and late) and over 88.5 ps as
routed. It leaves the rest of the die 11 ps of the 100 ps skew budget. Its tails were groups, not single
registers:

.. code-block:: text

   group (gather-route-3 tree stage)               sinks  mean     range
   column 5 write gate, behind a stray leaf          72   391.9    382.6 to 407.3
   scheduler queue 2 gates, behind delay buffers   8x41   374-381
   SRAM clock pins                                   16   372.9    361.7 to 397.3
   column 4 write gate                               72   340.5    334.6 to 344.2
   every sink                                      7154   355.8    334.6 to 407.3

The builder treats each clock gate's clock pin as a sink of the register tree. Column 5's write gate
stood more than 25 um from its leaf, so the far-sink step gave it a leaf of its own, one level deeper than
the gate's neighbours. The builder pads gated branches with its own delay buffers by its own estimate,
and the scheduler gates came out late behind them. The early-gate step pads only gates early against the
free-running mean, so no step acted on late groups.

Fix. A balance step in the tree stage (flow of commit 36c63f5), enabled by ``clock_balance_ps = 12`` in the
gather's settings, measures every register and SRAM clock pin as the stage's report does and compares each
group with the mean. A late gate, or SRAM clock buffer, gets one buffer less ahead of it. A buffer that
drives it alone is taken out, and otherwise its clock pin moves to the net ahead of its driver where that
driver is a buffer within 40 um. Early gates, SRAM clock buffers and leaves get BUFx4 delay buffers ahead
of their input. The passes run twice, and the padding a third time. Trials on the saved trees of gather-route-3
and of this placement showed what to leave out. Leaves moved up the tree took long wires to the buffers ahead of them, and a
leaf moved onto a clock gate's own net slowed all that gate's registers (up to 518 ps). Removals and moves
in one pass stopped the parasitics estimator (EST-0104), so they have separate passes.

The flow's tree stage (THREADS=4) on gather-place-7, without and with the balance:

.. code-block:: text

   figure                          no balance       balance
   insertion at SS                 313.0 to 371.1   313.1 to 366.4 ps
   skew at SS                      58.1 ps          53.3 ps
   1% to 99% of sinks              317.6 to 366.9   319.9 to 350.0 ps
   mean at SS                      333.5 ps         332.6 ps
   SRAM clock pins                 338.3 to 366.4   331.0 to 366.4 ps
   insertion at FF                 178.7 to 222.5   178.7 to 222.5 ps
   setup WNS / hold WNS            +0.2 / +4.9 ps   +0.8 / +5.0 ps
   cells                           52,733           52,585

The stage's log of its own passes:

.. code-block:: text

   gates, remove: sinks 334.5 ps on average before, 0 changed
   gates, hoist: sinks 334.5 ps on average before, 10 changed
   macros, hoist: sinks 333.3 ps on average before, 2 changed
   leaves, pad: sinks 334.0 ps on average before, 10 changed
   gates, remove: sinks 334.3 ps on average before, 6 changed
   clock balance: sinks 321.1 to 367.2 ps at the slow corner

The balance pulled in the late scheduler gates (queue 3's entries 2 and 4, 364 to 366 ps before) and the
bulk of the sinks, but not the two ends, so the skew stays over the 50 ps aimed at. The late end is the
group-1 SRAMs of columns 5 to 7 (358.9 to 366.4 ps) and one column-2 read register behind the early-gate
step's delay buffer (365.0 ps). An SRAM's clock buffer is fed from the net ahead of the nearest leaf of the
free-running tree, and for these SRAMs that leaf stands 28 to 66 um away:

.. code-block:: text

   gen_column[6].u_column/u_group1/u_macro pin (269.3,11.3) buf (262.2,24.6)
     feed clkbuf_5_23_0_clk_regs (205.0,22.9) loads 9 above clkbuf_3_5_0_clk_regs (184.1,35.4)

The buffer ahead of that leaf stands farther off than the 40 um reach, so no move was made.

The early end is scheduler queue 0's entry-2 and entry-3 gates (82 registers, 316.8 and 319.4 ps on
average, 313.1 ps at least). Inside the stage the balance read them
within 12 ps of the mean and left them. The stage's report, made after detailed placement and repair,
reads them 16 ps early, with the same tree ahead of them as without the balance. A separate session on the
saved database reads them as the report does. Why the balance read them otherwise was not found. All 20
of its pads are still in the database. Four runs of the stage, with the passes measured by late arrival,
with a third padding pass, measured midway as the report does, and with the pads marked do-not-touch,
all ended at 53.3 ps. The last variant was dropped, since the stage's global_connect skips do-not-touch
instances (ODB-0383 on all 20 pads) and left their supply pins open. Its global route had been run and was
thrown away.

Grid. The power grid of gather-place-7 is in this database. With the instance powers of gather-eco-1's
sign-off run (the new tree's buffers carry none), a tree-stage database of this run reads 0.56% on VDD and 0.56% on
VSS, against 1.36% and 1.40% for gather-eco-1 in sign-off.

Routing. Global route (30 passes against overflow, then repair on its parasitics) left 3 overflowed
gcells and read setup -114.6 ps at SS on one endpoint, the functional-mode output ``scan_out[0]``. Its
chain ends at ``u_egress/row[396]`` at the east end, and the wire to the port at the west end of the north
edge took 350 ps after the repair's buffers. In gather-route-3 that chain also ended in the egress
registers but was not among the worst paths of that stage. On global-route parasitics the tree spread
wider than its estimate, as in gather-route-3 (79 ps there):

.. code-block:: text

   stage      setup WNS   hold WNS  insertion (slow)   skew     overflow  cells
   4_cts      +0.8 ps     +5.0 ps   313.1 to 366.4 ps  53.3 ps            52,585
   5_1_grt    -114.6 ps   +4.9 ps   327.4 to 398.4 ps  71.0 ps  3 gcells  53,576

Detailed route (THREADS=4) was stopped by the kernel's out-of-memory killer 6 minutes into its first
pass, with no violations at 20% and 11.1 GB in use, about what gather-route-3's router used at that
point (11.3 GB). Other jobs on the machine held most of its 47 GB at the time. It was not run again, so
the routed skew, timing, DRC, LVS and the sign-off IR figures of this grid are not known. The ECO, fix,
swap and final stages, the views and sign-off did not run. The placed database passes the early sign-off
run (``signoff run signoff/frx_gather.toml --early build/frx_gather/3_place.odb``: lock, placement
taps on 47,065 cells, exceptions, constrained and sdc, SIGNOFF PARTIAL).


Detailed route, run again
-------------------------

The detailed route ran again from the saved global route at 8 threads (flow of commit 06297f6) with
more memory free, and ended clean in 37 minutes at 21.6 GB at peak. Its own report on the extracted
wires, with both corners loaded:

.. code-block:: text

   5_2_route  0 markers; setup -110.1 ps, hold -7.6 ps; insertion at SS 297.4 to 366.6 ps (69.2 ps),
              at FF 170.7 to 223.0 ps; 53,576 cells, 4,950 hold buffers

The ECO stage's repair met setup within 3.7 ps and hold (+1.6 ps) with 66 hold buffers and 5 slew
buffers, but its incremental route stopped six minutes in with DRT-1231: the test enable pin of
``u_scheduler/gen_queue[3].u_queue/gen_entry[1].value[19]`` had no access point beside its new
neighbours. A retry in the same session (commit 71d51db) released that cell's five nets and routed on
from the stopped state. It ended its twelve passes with 577 markers. The fix stage stopped on the same
pin, and its retry held 806 markers from its eighth pass to its twelfth, when the machine's memory killed
it. The stage now lists such a cell beside its report and runs once more in a fresh session with the
cell's nets released before the route (commit 25f8197).

So run, with the scheduler flop listed from the stopped runs, each stage routed clean in a fresh session
(8 threads). Figures are each stage's own report, with both corners loaded:

.. code-block:: text

   stage        markers  setup WNS  hold WNS  insertion at SS      cells   hold buffers
   5_3_eco      0        -11.1 ps   +1.9 ps   skew 69.1 ps
   5_4_fix      0        +2.2 ps    +0.4 ps   skew 69.3 ps
   5_5_swap     0        +2.2 ps    +2.1 ps   skew 69.3 ps                 (1 cell swapped)
   6_final      0        -2.6 ps    +2.1 ps   297.8 to 367.1 ps    53,655  5,018

The final stage's report reads setup 2.6 ps short after fill and extraction, where the swap stage read
2.2 ps to spare, with both corners loaded.

Sign-off
--------

``signoff run signoff/frx_gather.toml`` on this final database and GDS, in a clean worktree of commit
2a46a2a whose folder has no copy of the lock beside it, so the lock item was not compared (its other
checks read the same committed files):

.. code-block:: text

   pass    size, structure, placement, crossings, design, grid, lvs, equiv, macros, parasitics, slack
           (36 of 36: setup at SS +2.2 ps, hold at FF +2.1 ps), corners, coverage, bench, rtl, gatesim,
           drc (3 of 3), mutants, goals, record, routing, power (110.3 mW), clocks (skew 69.3 ps,
           clock slew 49.2 ps, port skew 37.0 ps), sdc, constrained, exceptions
   ir      0.80% (5.6 mV) against 1.0%: passes, so the pending row frx_gather:ir fails as one under
           which nothing fails (1.40% in gather-eco-1)
   fail    electrical: 3 pins over the 320 ps slew limit at every corner, worst 491.2 ps at SS on
           u_ingress/_9375_/A, the three loads of a repair buffer (u_ingress/place9160) that stands
           120 um west of them

The grid set by the SRAM column pitch thus meets the gather's IR share as routed. The long net came
through the ECO stage's repair_design on the extracted wires unflagged, and the fix stage now gives each
data net whose loads still break the slew limit a repeater halfway to them (commit 92f45e8).

Fix stage run again
-------------------

With the long-net step, the fix stage (from the same 5_3_eco database) put one repeater on
``u_ingress/net9160`` at (122.3, 72.0), halfway between its driver and its three loads, and routed clean
in a fresh session with the scheduler flop's nets released. The swap stage swapped one cell. The stages'
own reports, with both corners loaded:

.. code-block:: text

   stage        markers  setup WNS  hold WNS  cells   slew misses
   5_4_fix      0        +2.2 ps    +0.4 ps   53,656
   5_5_swap     0        +2.2 ps    +2.0 ps   53,656
   6_final      0        -2.6 ps    +2.0 ps   53,656  0

The routed views were written from this database one corner a session (``make views-frx_gather``), and
the database went into the build folder in place of gather-eco-1's. ``signoff run
signoff/frx_gather.toml`` at commit 51606df, with the gather's IR row taken out of the pending list and the lock
compared, gives SIGNOFF PASS:

.. code-block:: text

   pass    lock, size, structure, crossings, design, placement, lvs, equiv, grid, coverage, macros, bench
           (15 of 15), electrical (13 of 13), parasitics, slack (36 of 36), corners, routing (0 markers),
           power, rtl, ir, gatesim, drc (3 of 3), clocks, constrained, sdc, mutants, goals, record
   n/a     frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   figure                       gather-eco-1     gather-route-4
   IR drop                      1.40% (VSS)      0.80% (5.6 mV)
   setup at SS                  +0.2 ps          +2.2 ps
   hold at FF / SS / TT         +2.0 ps          +2.0 / +12.1 / +7.5 ps
   clock skew at SS             89.4 ps          69.3 ps
   port skew at SS                               37.0 ps
   clock slew at TT                              49.2 ps
   power                        110.5 mW         110.3 mW
   placed cells                 54,246           53,658
   router markers               0                0

The top's figures in top-route-5 were read on gather-eco-1's views and GDS; the top has not been timed or
signed off on this database's views.

