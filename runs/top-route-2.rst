top-route-2: the top with its clock pin over the gather and a repeated tree
===========================================================================

top-route-1 left the top far from its clock budget. Its tree was traced on the routed database (SS,
extracted wires, one corner loaded):

.. code-block:: text

   clk port (43.0, 0.0) to the tree's root (214.0, 115.3)   3 repair buffers, root output at 247.9 ps
   root net, BUFx12 at the die's centre, 4 branches         87 ps of wire to its farthest branch
   clkbuf_4_13__f_clk to a leaf between the contexts        188 ps of wire (fanout 26)
   clock gates' clock pins                                  476.4 to 748.1 ps, mean 579.3 ps
   gated registers                                          581.6 to 970.6 ps, mean 694.0 ps
   free-running registers (padded)                          642.5 to 789.1 ps, mean 702.9 ps

The clock pin stood at the west end of the south edge, under the west band, and the tree's root at the
die's centre; the builder's buffers stood up to 150 um apart, and the tree as routed was up to 148 ps
slower than its M5 estimate. Four fixes went into this run (flow commit ab17dc2), from the pin stage
on:

- the clock pin faces the gather's clock pin on M7, which the gather leaves free, at (248.912, 0), as the
  plan has it ("The clock enters at the middle of the south edge, crosses the gather on M7");
- the tree's buffers stand at most 80 um apart, and repair_clock_nets puts repeaters on every clock wire
  longer than 80 um;
- the tree stage of a level that leaves out its repair after global route frees scan_en from case
  analysis while repair_design runs (which then put 1,973 buffers on 23 nets, the test enable among them);
- the top's grid stacks from M5 to M8 carry at most seven rows of cuts and those from the gather's M6
  pins to M9 at most four columns, so that no M6 pad is taller and no M7 pad wider than the deck's
  640 nm (0.522 and 0.630 um, against 1.536 and 1.542 um in top-route-1; measured on the grid stage's
  database by its vias' boxes).

Stages (8 threads, detailed route 10, run one at a time in their own folder with make's environment;
the tree stage and the stages after it were run again with the scan reorder fixed, see below):

.. code-block:: text

   3_place   65,368 cells, 70.44%; setup -8.2 ps with ideal clocks, hold -54.5 ps
             bands: west 33.0%, east 19.4%, middle 23.2%, channels 22.2%
   4_cts     gated registers 563.4 ps on average, free registers 427.0 ps (618.7 and 476.6 in top-cts-4)
             gates hooked one level up: 20; register groups padded: 280; registers 565.6 ps on average
             u_context_0 to 3: pins at 327.5, 326.7, 326.1, 329.6 ps; u_gather: pin at 212.0 ps
             scan reorder: 17,059 hops across clock leaves before and 3,034 after
             hold: 6,534 endpoints at first, 11,783 buffers, -3.7 ps left (-175.4 ps in top-cts-4)
             setup -158.0 ps (TNS -231.2 ps), worst at the clock gates' enables
             82,405 cells (3,172 clock buffers), 72.09%; slow insertion 206.0 (gather pin) to 639.6 ps
   5_1_grt   5 passes; overflow M2 4, M3 1, M4 7, M5 131, M6 467, total 610 (934 in top-grt-6)
   5_2_route 37,453 violations, then 7,013, 5,491, 225, 43, 25, 25 and 20 from the eighth pass to the
             twentieth; 51 minutes, 1,090,082 vias
             setup -332.5 ps, hold -200.7 ps (both corners loaded); slow insertion 162.9 to 725.9 ps

The tree stage's estimate moved 114 ps closer to the budget (639.6 against 754.0 ps at the latest
register) and routing added 86 ps to it (148 ps in top-route-1). The gather's pin is fed over a line from
the root's location, which stands 40 um north of the point where the clock comes off the gather, so the
gather's pin (212.0 ps estimated) limits how early the partitions' registers can be clocked; feeding it
from the trunk's first buffer is the next step.

The 20 router markers left are all on the clock port's own net, where it crosses the gather on M7 at
x = 253.6 um: the router moved between M7 tracks (253.648, 253.712 and 253.776 um) through V6 and M6 at
the height of each of the gather's M6 supply pins, which the gather's abstract blocks (16 shorts with
u_gather's M6 and its VDD and VSS pins, 4 cut-spacing markers on V6). The clock's M7 tracks over the
gather are shared with the top's other north-south nets there; the clock has no reserved track.

Sign-off of this pass and the defect it found
---------------------------------------------

``signoff run signoff/frx_top.toml --record`` on this pass's final database (from 5_2_route) and GDS:

.. code-block:: text

   pass    lock, structure (7 of 7), design, bench (15 of 15), coverage, mutants, crossings, placement,
           parasitics, corners
   open    size; electrical: slew over 320 ps on 729 pins at SS (22,657 in top-route-1), worst 654 ps at
           g_completion[0]'s _1080_; slack: setup SS -332.5 ps on 1,489 endpoints, TT -74.4 ps on 5;
           hold SS -106.0 ps on 750, FF -100.3 ps on 5,325, worst u_context_0's pull_ret_data[86] into
           g_pull[1]'s return_data[29]
   fail    equiv: 118 of 21,216 registers' next states differ from the synthesized netlist, all of
           g_pull[6]'s entry 15 info_value; gatesim 12 of 24; rtl; power and IR (the workload fails on
           the final netlist); lvs: one short of VDD, VSS and clk (the router markers above)
   drc     no marker in the judged rules in the 249 of the die's 1,242 windows that the deck drew, so the
           M6.W.2 and M7.W.2 markers of top-route-1 are gone there; the command then failed drc only on the
           pending row frx_top:drc, which matched nothing, and the row is removed

The scan reorder in the tree stage had broken one functional net. The chain's old last register,
g_pull[6]'s join_pointer[3], fed both the scan output and the enable logic of entry 15 through one
placement buffer (load_slew17021); the reorder moved that buffer's input to the chain's new last
register, u_payload_port's in_data[46], so the enable took in_data[46] in place of join_pointer[3].
The placed database (3_place) had join_pointer[3] there and the tree stage's (4_cts) in_data[46]. The
reorder now hands the new last register only the part of the scan-out path below its first shared net,
and checks that every old last register still reaches each functional load that it reached before; on
the old logic that check stops the stage (chain 3 loses _3131_/B and _2164_/B), on the new one it
passes. The tree stage and the stages after it were run again as top-route-3. The run with --record was
stopped once this pass was known to be wrong and top-route-3 was ready, before its clocks, routing,
macros and constraint checks; it wrote no row.

The project's own checks on this pass (make clock-report, flat-timing, scan-shift-frx_top, vt-share):

.. code-block:: text

   clock-report   flat, die clk 457.1 to 739.1 ps, skew 282.0 ps (553.9 to 924.4 and 370.5 in top-route-1)
                  the top's registers 497.5 to 739.1 ps; u_context_0 to 3 487.4 to 565.6 ps, u_gather 457.1
                  to 546.6 ps: every partition register within 595 ps; axil_clk 572.8 to 578.2 ps
   flat-timing    setup at SS -332.5 ps on 2,471 endpoints, hold at FF -112.6 ps on 6,273
   scan shift     24 chains, 0 failed
   vt-share       slvt 0% at every level

ECO stage on this pass (top-eco-1, stopped)
-------------------------------------------

The ECO stage (5_3_eco) ran on this pass's routed database at 8 threads. Its first start stopped in
repair_design with EST-0104 (inconsistent parasitics), since the enable inverter of
g_completion's gate went in with the routed parasitics loaded; the stage now reads them after that edit.
The second start repaired on the extracted wires:

.. code-block:: text

   repair_design   245 slew misses: 86 cells resized, 120 buffers
   setup           1,422 endpoints at first, -29.8 ps left (worst g_completion[1]'s out gate ENA)
   hold            6,424 endpoints at first, 7,440 buffers, +2.0 ps
   placement       16,662 cells moved, 0.6 um on average; 29,268 nets to route again

and its incremental global route of the 29,268 nets then ran 35 minutes without an end. With the
router's passes against overflow capped at the level's five, a third start reached the same point and
ran 63 minutes more without an end; it was stopped, since its database carried the scan defect as well.
An ECO on the top that puts in thousands of hold buffers needs a fresh global and detailed route of the
touched region rather than the incremental one.

Clock gate clones (top-cts-6, tried and not taken)
---------------------------------------------------

flow/scripts/gate_clone.tcl splits the registers of each clock gate with more than
``clock_gate_fanout`` registers into groups by halving along the longer side of their box, and gives
each group a clone of the gate at its centroid, with the gate's clock, enable and test enable. It ran on
the same placement with a fanout of 24 (660 clones of 204 gates, 128 gates kept, the divider's gate left
alone), in two forms:

.. code-block:: text

   subtrees behind the clones   gated registers 591.6 ps, free 432.0 ps, 206 gates hooked up (stopped)
   clones drive their groups    gated registers 557.6 ps, free 448.8 ps, registers 566.7 ps on average
   (tree built for the port's   79,003 cells (1,758 clock buffers), 8,907 hold buffers, setup -172.2 ps,
    net and the divider only)   hold -9.3 ps; slow insertion 197.2 to 687.7 ps

With the clones as sinks the main tree grew a level, which ate the 126 ps that a gate's subtree had
cost, and the latest register came 48 ps later than without clones. The level keeps one gate to each
enable (``clock_gate_fanout`` is not set); the script stays for the next attempt at the tree.
