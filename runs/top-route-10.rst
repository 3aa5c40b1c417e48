top-route-10: the credit ports' output register on an enable, routed after the repair
====================================================================================

The top of commit b68284e (RTL) on the partitions of context-route-4 and gather-route-5. Its stages up to
the detailed route are those of top-grt-10, whose flow inputs equal those of commit db89da3 (the
legalisation setting of commit 410eebd sits in the top's floorplan settings but is read only by the
global route, which top-grt-10 ran with it). The repair stage (5_3_eco_top) and the route after it
(5_4_eco_route) were run on that database with ``make final-frx_top THREADS=4 ROUTE_THREADS=8``.

Repair
------

The repair stage's own figures at SS (hold at each corner in its log):

.. code-block:: text

   routed          setup -182.1 ps, hold -22.5 ps at SS, -27.9 ps at FF
   clock trim      setup -156.5 ps; 1,316 nodes trimmed, 1,398 pads added, 41 removed, target 490.9 ps
   repair_design   setup -156.5 ps (266 slew misses, 118 buffers in 209 nets, 76 resized)
   setup           setup -31.4 ps (1,385 endpoints at the start; 537 resized, 495 of them Vt swaps)
   hold            +6.9 ps at SS, +5.0 ps at FF, +8.7 ps at TT (1,192 endpoints, 50 hold buffers)
   setup again     setup -18.2 ps at SS, +141.5 ps at FF; hold at FF -1.3 ps
   cells added 2,648, moved or resized 158, removed 41; nets touched 5,155 of 90,371 (5.7%)

Against top-route-9 (-84.5 ps, all on the completion port's gate enables), the credit port's change
takes the gate enables out of the worst paths, and the repair leaves the crossbar's request paths.

Route after the repair
----------------------

Commit db89da3 gives every touched net a guide by a global route of those nets alone. With it, the
incremental detailed route over the untouched wires did not finish in four runs:

.. code-block:: text

   run   nets listed from earlier runs    stopped at
   1     none                             DRT-1231 in the 1st optimisation pass (17,515 then 1,304 markers),
                                          pins of g_lane[3]'s skid_desc[28] and g_pull[2]'s read_select[4]
   2     those two cells                  DRT-1231 in the 2nd pass, g_lane[6]'s stage2_desc[82] D pin
   3     those three cells                DRT-1231 in the 1st pass, g_lane[5]'s head_desc[50] D pin
   4     those four cells                 DRT-0206 in the 2nd pass, u_crossbar/_05476_ with a pin not visited

Each pin was on an untouched flop and each run stopped 20 to 35 minutes in. The stage's listing of
broken nets stayed empty in run 4, since the router prints that net on its console only.

Run 2a, between runs 2 and 3, took the wire off every signal net after the global route of the touched
nets and routed the whole design on its guides. It routed clean: 45,335 markers after the first pass,
0 after the last. The stage now does this (flow/scripts/eco_top_route.tcl), and its database is this
run's final one. Its own report, on extracted wires, at SS:

.. code-block:: text

   stage                setup (ps)  TNS (ns)   hold (ps)  overflow  markers  cells
   detailed route       -182.1      -112.207   -172.7     273       0        84,253
   repair, estimated    -18.2       n/a        -1.3       n/a       n/a      n/a
   route after repair   -177.0      -26.987    -7.8       26        0        86,860

The repair's estimate did not hold. The worst path, from ``u_merge/pending[1]`` through the crossbar's
grant and select logic to ``u_crossbar/req_data[842]``, reads -53.4 ps on the repair stage's parasitics
and -177.0 ps once routed, where the wires of two repeater nets on it grew: ``place8451``'s net from
31.2 to 44.0 fF, its far sink from 26.7 to 76.9 ps behind the driver, and the net ahead of it from 56.0
to 79.2 ps. The whole route drew every net again from its guide, with 45,335 markers to clear, and the
repair had judged these nets on other wires. The launch register is
clocked at 495.1 ps and the capture register at 409.7 ps with the early derate, so the request paths
also carry 85 ps of skew.

Checks on the final database
----------------------------

.. code-block:: text

   make clock-report   PASS: die-wide 424.6 to 494.6 ps at SS, skew 70.0 ps; the top's 21,580 registers
                       434.1 to 494.3 ps (60.2 ps); contexts 440.7 to 489.9 ps; gather 424.6 to 494.6 ps;
                       axil_clk 452.5 to 458.6 ps
   make flat-timing    FAIL: setup at SS -177.0 ps on 759 endpoints (TNS -26.79 ns); hold at FF -32.3 ps
                       on 144 endpoints, worst the scan hops from u_axil's registers (axil_clk) to
                       u_counters' (clk)
   make scan-shift-frx_top  24 chains of 903 to 904 flops, 1,032 shift cycles, 24 passed
   make vt-share       PASS: no SLVT cell at any level

So every signal net is routed and annotated here, which top-route-9's database was not, and the clock
report passes on a valid layout for the first time.

Sign-off
--------

``signoff run signoff/frx_top.toml --only`` with every check but drc, lvs, frozen, rebuilt, faults and
record, at ``-j 6`` (112 minutes). The figures were not recorded in runs/signoff.csv.

.. code-block:: text

   pass    lock, size, structure, design, equiv (6 of 6), crossings, bench (15 of 15), coverage,
           gatesim (24 of 24), rtl, mutants, grid, power (265.9 mW), placement, parasitics (3 of 3),
           corners, macros, routing (0 opens, 0 shorts, 0 violations in 90,371 signal nets), sdc,
           constrained, exceptions, goals (die 120,520 um2 against 120,600); antenna N/A
   open    slack: setup at SS -177.0 ps on 798 of 46,546 endpoints (TNS -26.74 ns), met at TT
           (+38.3 ps) and FF (+95.4 ps); output setup at SS -25.9 ps on 4 endpoints (cpl_data[232]);
           hold in func mode -27.7 ps at SS (2 endpoints), -31.3 ps at TT (11) and -32.3 ps at FF (89),
           in shift mode -32.3 ps at FF (128), worst at u_counters/pulls[18]'s scan input from u_axil's
           s_axil_rdata[30]
           electrical: slew over 320 ps on 147 pins at SS and 107 at TT and FF, worst 875.4 ps at
           g_completion[0]'s entry value[115] D pins; capacitance and fanout pass
           clocks: clock slew at TT 70.9 ps against 60 ps on 11 of 21,687 pins (g_lane[5]'s queue
           tail[104]); port skew passes at every corner, 21.3 ps at SS against 44.4 ps
           ir: 85.8% on VDD and 61.2% on VSS at u_gather, the partitions' load model (top-ir-2)
   fail    levels: both partitions' sign-off reports say PASS but predate the top's RTL changes
           (frx_top_credit_port.sv, frx_top_pull_issue.sv)

Against top-route-5, the port skew item now passes (47.5 ps then), the clock slew misses fall from
22 to 11 pins, and the routing and parasitics checks pass on a database whose every net is routed.
The levels item asks for the partitions' sign-off on the current RTL. Their layouts are unchanged, and
``signoff run`` on each, with every check, then read SIGNOFF PASS on the current sources (frx_context:
setup +0.8 ps, hold +2.1 ps, IR 0.68%; frx_gather: setup +2.2 ps, hold +2.0 ps, IR 0.80%), after which
``--only levels`` at the top passes (2 of 2).
