top-eco-2: the top repaired on its extracted wires and routed again
===================================================================

The routed database of top-route-4 (5_2_route, with its own extraction) is repaired by a stage of the
top's own, flow/scripts/eco_top.tcl (5_3_eco_top), with SS, FF and TT loaded and each corner reading the
extracted wires by read_spef -corner. Nets that the repair changes get placement estimates. The stage
opens at exactly the sign-off's figures (setup at SS -181.6 ps, hold -85.0, -81.9 and -76.0 ps at SS, FF
and TT), since the constraints are read after the parasitics. flow/scripts/eco_top_route.tcl
(5_4_eco_route) then routes the repaired design, and the final stage reads that route. The stages before
the repair were not run again (make was given ``-o build/frx_top/5_2_route.odb``), and the tree stage, the
floorplan and the partitions are those of top-route-4.

Cause
-----

repair_timing is not slow on this design for any one move. The trials below ran on the same netlist with
four threads:

.. code-block:: text

   parasitics                          corners  endpoints repaired     moves  seconds  per move
   extracted wires, estimates on edits SS FF TT 225 of 901 (-repair_tns 25)  398   130      0.33 s
   global route of 5_1_grt (again)     SS FF    20 of 400 (-repair_tns 5)     65    45      0.69 s
   placement estimates, same session   SS FF    20 of 154 (-repair_tns 5)     60    34      0.57 s

Every move is followed by a timing update of all 82,000 cells at each corner loaded, and on global-route
parasitics the touched nets are routed again as well. The top-route-4 run asked for every failing endpoint
(the default -repair_tns 100, 1,280 endpoints), and at the table's rates its first pass needs some 2,000
to 2,500 moves by that estimate, which is 25 to 30 minutes on global-route parasitics. Most of those moves
gain nothing. The worst endpoints are clock gate enables fed from ready ports (``pull_ready[3]`` into
g_pull[3]'s pull gate), whose gates are clocked about 140 ps ahead of the ports' reference register, and
in the first trial the worst slack stayed at -93.0 ps from move 26 to move 398 while the resizer worked
through them. The crossbar's 804 misses (``u_crossbar/req_data``) share the lanes' ``head_request`` cones,
so repairing the worst quarter of the endpoints cleared 885 of the 901.

Fix
---

Setup is repaired on the extracted wires, with -repair_tns 25 and a 5 ps margin, without the last-gasp
pass and without buffer removal, which would take out the tree stage's hold buffers. Slew and load go
first (repair_design with a 10% slew margin, the test enable freed), and hold is repaired with a 5 ps
margin at every corner loaded, then setup again on the quarter of the endpoints that the hold buffers
pushed out. One hold call stopped with RSZ-0064 at -49.2 ps at FF, and a second call found 83 endpoints
under the margin and met them all, so the stage calls it again for as long as it gains. Unchanged cells
are locked around detailed_placement.

The clock-pin slew misses at TT fall into three groups. The sign-off's worst pin, g_pull[5]'s entry 3
``info_value[14]`` at 148.6 ps, hangs on one of 17 leaf nets whose sinks lie 93 to 99 um from the repeater
that drives them (176 pins). A repeater halfway between that driver and the sinks' centre took the slew to
50.9 ps and moved the sinks by +8 ps at SS and none at TT, on estimates, so the stage of this run put one
on each leaf whose slow sinks lay farther than the tree's 60 um sink reach (18 leaves, 184 sinks). A
repeater at the sinks' centre gave 17.8 ps but moved them by +30 ps. The second group (572 pins) hangs on
the pad chains' last BUFx4, each driving 22 to 30 registers within 57 um. Its slew comes from the load,
and a BUFx8 or BUFx12 there brought the registers 30 to 40 ps earlier at SS, so these are left as they
are, as are the 68 pins on 16 gated leaves of BUFx12 within 56 um, where a halfway repeater moved the
sinks by +17 ps.

The estimates did not hold for the split leaves either. Against top-route-4's sign-off, the 184 sinks
behind the new repeaters arrive later by 43.0 ps at TT, 58.7 ps at SS and 33.6 ps at FF (medians), where
the rest of the tree moved by 10.5, 13.1 and 8.9 ps. The split was therefore taken out of the stage again
(commit 6a9e805), and the long leaves are left as the tree stage built them. The stage without it was not
run.

.. code-block:: text

   clock leaves split: 18
   [INFO RSZ-0034] Found 345 slew violations.
   [INFO RSZ-0038] Inserted 179 buffers in 269 nets.
   [INFO RSZ-0094] Found 947 endpoints with setup violations.
   setup: slow setup -91.0 ps, hold -89.0 ps
   [INFO RSZ-0046] Found 6693 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   hold_1: fast setup 115.3 ps, hold -49.2 ps
   [INFO RSZ-0046] Found 83 endpoints with hold violations.
   hold_2: slow setup -91.0 ps, hold 5.4 ps
   hold_2: fast setup 115.3 ps, hold 5.0 ps
   hold_2: typical setup 37.6 ps, hold 6.3 ps
   setup_after_hold: slow setup -91.0 ps, hold 5.4 ps
   cells added 8375, moved or resized 188, removed 0; nets touched 15809 of 93940 (16.8%)

The 8,375 cells added are 8,164 hold buffers, 179 slew and load buffers, 14 setup buffers and the 18 clock
repeaters, 10% more than the top's 82,054 cells. 525 cells took another threshold voltage and 168 another
size. The repair stage ran 8 minutes. With 16.8% of the nets touched, every signal wire is taken out and
the design is routed again from the start.

Route
-----

The route stage took every signal wire out, the clock nets' among them, and routed the design from the
start at flow commit 96c86db (global route 4 threads, detailed route 6):

.. code-block:: text

   global route   overflow 704 after five passes (659 in top-route-4), 1,482,645 um (1,444,931)
   detailed route 31,499 violations, then 6,313, 5,355, 245, 25, 16, 16 and 5 from the eighth pass
                  to the twentieth; 41.8 minutes, 18.2 GB at peak
   5_4_eco_route  setup at SS -144.5 ps (TNS -8.8 ns), hold at FF -51.9 ps (TNS -20.3 ns);
                  slow insertion 136.1 to 713.5 ps (132.4 to 671.9 in top-route-4); 90,429 cells,
                  19,433 hold buffers, 14,726.8 um2

The repair's figures did not survive the new route. The worst hold path is a queue hop in g_lane[0]
(``tail[60]`` to ``head[60]``, 82 ps of data) whose capture clock now arrives 130 ps after its launch at
FF. With its wires taken out, the clock tree was routed again as well, and its registers arrive later than
in top-route-4 by 13.1 ps at SS and 8.9 ps at FF (medians, 36.9 and 28.0 ps at the 95th percentile),
unevenly enough to open hold paths that the repair had closed. The worst setup path is again a lane's
``head_request[7]`` into the crossbar (g_lane[3] into ``u_crossbar/req_data[773]``), with 948 ps of data
against 975 ps in top-route-4. The five markers are two shorts and three end-of-line keep-outs on M6 where
``out_data[219]`` reaches the gather's pin at (422.6, 32.7) beside ``out_data[400]``.

Sign-off
--------

``signoff run signoff/frx_top.toml --only slack,electrical,clocks,routing --out build/signoff_eco2 -j 4``
on the final database (fill on 5_4_eco_route), with the files of signoff/frx_top_base.toml read from the
stage's own build folder and the partitions' and SRAM's views of top-route-4:

.. code-block:: text

   open    slack: setup at SS -144.5 ps on 358 endpoints, by 8.8 ns in all (g_lane[3]'s head_request[7]
           to u_crossbar's req_data[773]), met at TT (+53.6 ps) and FF (+131.4 ps); hold at SS -33.7 ps
           on 21 endpoints, at TT -38.3 ps on 108, at FF -51.9 ps on 2,488, by 20.4 ns in all (g_lane[0]'s
           queue tail[60] to head[60]); output setup and hold, recovery and pulse width pass
           electrical: slew over 320 ps on 199 pins at SS (81 at TT, 74 at FF), worst 615.3 ps at
           g_completion[0]'s _1064_; capacitance and port buffers pass
   fail    routing: no open, nothing outside the die or above M7; one short, out_data[219] to
           out_data[400] on M6 at (422.8, 32.7); the rule check of one strip was stopped (exit -15)
           while the machine was out of memory, and it ran no further

The project's own flat timing (``make STAGE=final flat-timing``, read as it stands from the build folder):

.. code-block:: text

   RESULT setup slow worst -156.5 ps total -29247.8 ps endpoints 1230 FAIL
   RESULT hold fast worst -62.1 ps total -59398.5 ps endpoints 5101 FAIL

.. code-block:: text

                                    top-route-4            top-eco-2
   setup at SS, sign-off            -181.6 ps, 971 ends    -144.5 ps, 358 ends
   setup TNS at SS                  43.7 ns                8.8 ns
   setup at TT / FF                 +40.0 / +117.5 ps      +53.6 / +131.4 ps
   hold at SS / TT / FF             -85.0 / -76.0 / -81.9  -33.7 / -38.3 / -51.9 ps
   hold endpoints at SS / TT / FF   743 / 1,817 / 5,699    21 / 108 / 2,488
   hold TNS at FF                   87.6 ns                20.4 ns
   slew over 320 ps at SS           492 pins, 710.2 ps     199 pins, 615.3 ps
   clock slew at TT                 148.6 ps, 901 pins     not measured
   port skew at SS                  120.8 ps, 830 regs     not measured
   router markers                   0                      5 (one short on M6)
   flat setup at SS                 -181.6 ps, 1,803 ends  -156.5 ps, 1,230 ends
   flat hold at FF                  -97.5 ps, 6,656 ends   -62.1 ps, 5,101 ends
   cells / hold buffers             82,054 / 11,269        90,429 / 19,433
   cell area                        14,084 um2             14,727 um2
   nets routed                      (whole route)          every signal net, 93,940
   run time                         route 43 min at 8      repair 8 min at 4 threads, route 52 min
                                    threads                (detailed 41.8 min at 6)

What failed or went unchecked
-----------------------------

The clocks check did not run: the machine ran out of memory under other routes while it timed the
constraints at SS, its session was stopped (exit -15), and a second start was stopped at its export, so
neither clock slew at TT nor port skew has a figure on this database. The same shortage stopped the rule
check of one strip in the routing check. A route of the markers' two nets alone was started and stopped
again for want of memory, so the short stays. The sign-off ran only slack, electrical, clocks and routing;
drc, lvs, power, ir and the logic checks were not run, and no GDS was streamed. make clock-report, the
scan shift and the views were not run.

The repair is made on the old wires and then loses much of its gain to the route that follows, because
that route rebuilds the clock nets and routes the new buffers' nets unlike their estimates. Hold is met on
the estimates at every corner and misses on 2,488 endpoints at FF once routed. A repair that keeps the
clock nets' wires, and a second round of hold repair on the new route's extracted wires with an
incremental route of the few nets it touches, are the next steps. The slew misses left at SS lie partly on
the reserved completion bits (``value[114]`` to ``value[127]`` and ``value[15]`` of the completion
entries, 45 pins), whose nets are held at 0 by case analysis, which repair_design leaves alone. The setup
misses that no move reaches are the clock gate enables fed from ready ports (``pull_ready[3]``,
``egr_tready``, ``cpl_ready``), clocked about 140 ps ahead of the ports' reference register.