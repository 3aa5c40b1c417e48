# Visaginas-FRX

Visaginas-FRX is the fragment reassembly crossbar of a 400G DPU. It takes up to eight 96-bit IP fragment
descriptors per cycle from the parser, finds each datagram's context, pulls the fragment payload into its own
page SRAM and, once every byte of a datagram has arrived, streams the datagram to the DMA block and posts a
completion. It is built in ASAP7 at 1.125 GHz (888.89 ps at SS, 0.63 V, 100 C) as a top level `frx_top`
with four context partitions `frx_context` (256 contexts each, four SRAMs) and one gather partition
`frx_gather` (16 KB of page SRAM in sixteen macros).

![routed top level (top-route-10): the four context partitions along the north and the gather along the south as black boxes, the top's cell rows in the west, middle and east bands, the M8 and M9 grid, the clock nets of the designed tree and the clock pin under the gather](runs/top-route-10.png)

The block is **not signed off**. The gather's RTL changed at commits c86ee9b and 6ee3811: each
request queue marks its entries ready one check at a time and in any order, so a partition starts a
datagram in every cycle behind a head whose payload lands last; the egress has five credits, so carry
reads that go alone within one macro group while `egr_tready` is low cost no egress cycle once it
rises; and the pick starts from registered marks. The bench, coverage, mutants and four-state runs pass
on it (figures below). Its layout, gather-route-8, is routed with no router marker. On that layout's
final database of commit ceb3683, sign-off (`--only parasitics,slack,electrical,clocks`) fails slack
(output setup -55.1 ps at `egr_done_tag[6]`, setup -47.4 ps on 142 endpoints at the carry words,
hold -13.5 ps at FF at `egr_req_data`) and clocks (port skew 54.1 ps against 44.4 ps, 76 port
registers behind six leaf buffers on one long branch net). Two stages now follow the swap stage on
the routed database (commit c0cc2c8): the close stage moves the late leaf buffers to branch nets that
suit them and repairs with margins for the route's detours (routed: setup -44.0 ps, TNS -93.9 ps, hold
-9.1 ps at FF; the port registers that it traces within 39.6 ps of their mean), and the last stage
takes surplus hold buffers off the failing input chains and repairs the rest with margins (estimate
+2.0 ps setup, +18.0 ps hold). The last stage's route, its final stage, views and sign-off had not
ended when these figures were written, so the gather has no signed-off layout or views of the current
RTL. Its last signed-off layout is gather-route-5 (SIGNOFF PASS, RTL before the egress mends). The
context partition signs off on its sources (SIGNOFF PASS, context-route-5); the shared global-route
script changed after that run (commit 8cf62f5, a level's own settings file, which the context has
none of), so a build from a clean checkout reruns the context from its global route, with the same
settings, which has not been run here.

top-route-11 builds the top of the current RTL on the views of gather-route-8's final stage as it
stood before the close and last stages, with make told not to rebuild the partitions (`make -o`): it
places at -2.6 ps, builds the tree at -33.3 ps, global-routes with 830 overflowing edges (298 gcells)
and routes with no marker at -333.7 ps setup, on the crossbar's request paths as in top-route-10. Its
chains now hop once between the clocks, from `clk` into `axil_clk`, in place of 32 times (commit
5e335d3). Its repair estimate is -72.0 ps setup and +5.0 ps hold at FF; the whole route after it
reads -162.4 ps setup (the merge stage's compare into a lane's head clock gate, whose early clock takes
136 ps of the cycle, then the crossbar's request paths) and -9.1 ps hold at FF, with one router marker
(a spacing at a pin of `u_context_1`). Sign-off was not run on it. It is not the top on the gather that
the flow now builds, and its stages rerun once the gather's new views are written.

top-route-10 (RTL of commit b68284e, flow of commit d460ef0) is the first top whose every signal net is
routed after the repair. On its final database the clock report passes (every register of the die within
424.6 to 494.6 ps at SS, skew 70.0 ps against 100 ps), every scan chain shifts, every net carries
parasitics and the sign-off's routing check passes. Setup at SS is -177.0 ps on 798 endpoints (TNS
-26.74 ns), the crossbar's request paths, where the repair's own estimate had been -18.2 ps, and hold at
FF is -32.3 ps on 89 endpoints, the scan hops from the AXI-Lite registers into the counters. Slew exceeds
320 ps on 147 pins at SS. It is built on gather-route-5, the gather before the egress mends.

The ECO revision takes its reclaim only from a valid request in C3, so its four-state run (`make
fourstate-eco`) leaves no control output unknown, and its bench, coverage, mutants, gate-level
simulation, power and IR checks pass on the current testbench. Its netlist patch routes clean, but it
changes 740 cells against the 150 allowed (context-reclaim-4, the fourth attempt) and misses setup by
298.0 ps, so it has no signed-off layout.

## Targets and results

Layout figures come from the RTL and flow commits that each run's record names, measured by the run that
each row names (records under runs/). The bench, coverage and mutant figures come from `signoff run
signoff/frx_top.toml --only lock,design,bench,coverage,mutants` on the RTL of commit 6ee3811 and the
testbench of commit 7a86df4, the current ones, and the four-state figures from `make fourstate` and
`make fourstate-eco` on the synthesized netlists of that RTL. Timing is at the slow corner for setup and the fast corner for hold, with 5%
derates and 27/8 ps uncertainty; placement figures use ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| peak descriptors per cycle | 8.0 | 8.0 | `make coverage` (`test=workload`) |
| sustained descriptors per cycle | 4.0 | 5.384 | same |
| ingress beats per cycle | 1.0 | 1.0 | same |
| egress beats per cycle | 1.0 | 1.0 over the held shapes, with carry reads, one partition alone or behind a held head, carry reads into a held egress in sub-bank order and restarts after a stall (0.992 on the RTL of commit 4cf7ac8); one group alone with carry reads and `egr_tready` high is bound to one read port (listed) | same, `test=egress_rate` |
| descriptor to context write, uncontended | 12 cycles | 10 cycles by the pipeline; pull on `pull_` checked within 14 | same, `test=windows` |
| line and branch coverage | 90% | 99.66% lines, 99.38% branches; the gather's own 100% and 100% | `make coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 in control; the gather's own draw 26 of 30 and 20 of 20, its four survivors listed | `make mutants`, `signoff run signoff/frx_gather.toml --only lock,design,bench,coverage,mutants` |
| four-state run after reset | no unknown control output | base 3,589 of 3,589 checks pass, ECO revision 3,589 of 3,589 | `make fourstate`, `make fourstate-eco` |
| scan chains | at most 1,000 flops, every chain shifts | context 8 x 757, gather 10 x 769 to 770 (gather-route-8); the context's and gather-route-5's shift clean, gather-route-8's not run | `make scan-shift-frx_context scan-shift-frx_gather` |
| context partition cells | 18,000 (estimate) | 29,536 synthesized, 33,564 routed | context-route-5 |
| gather partition cells | 20,000 (estimate) | 52,662 synthesized, 54,596 placed with scan and port buffers, 61,583 after the tree and the global route's repair (current RTL) | gather-route-8 |
| top cells of its own | 16,000 (the requirements' estimate); planned 56,000 from the first full synthesis, sign-off bar 84,000 | 56,146 logic cells; the size check counts 61,339 cells in the synthesized netlist and passes | top-size-1, `signoff run --only size` on commit 47595c7 |
| context start utilization | 54% | 53.9% | context-place-7 |
| gather start utilization | 47% | 50.8% in the frozen outline (missed; the queue's marks and the fifth credit added cells) | gather-route-8 |
| context clock insertion and skew | 250 to 300 ps inside, 100 ps die-wide | 228 to 263 ps, 34 ps | context-route-5 |
| gather clock insertion and skew | same | 297.8 to 367.1 ps, 69.3 ps (over the partitions' 250 to 300 ps), RTL before the mend; current RTL 307.5 to 379.4 ps, 72.0 ps after the close stage | gather-route-5, gather-route-8 |
| context slack, sign-off | 0 | setup +0.8 ps, hold +2.1 ps | context-route-5 |
| gather slack, sign-off | 0 | setup +2.2 ps, hold +2.0 ps on the RTL before the egress mends; on the current RTL -55.1 ps output setup, -47.4 ps setup and -13.5 ps hold at FF by sign-off on the final stage of commit ceb3683, -44.0 ps and -9.1 ps after the close stage by its own report (open) | gather-route-5, gather-route-8 |
| top slack, sign-off | 0 | setup at SS -177.0 ps (798 endpoints), output setup -25.9 ps (4), hold at FF -32.3 ps (89 endpoints) (open) | `signoff run --only` on top-route-10 |
| top clock insertion | 595 ps to every flop and SRAM pin, 100 ps skew die-wide | die-wide 424.6 to 494.6 ps, skew 70.0 ps (passes); the top's own registers 434.1 to 494.3 ps; 411.3 to 515.6 ps in top-route-5 | `make clock-report` on top-route-10 |
| flat timing | 0 | setup at SS -177.0 ps (759 endpoints), hold at FF -32.3 ps (144 endpoints) (open); -240.4 and -38.2 ps in top-route-5 | `make flat-timing` on top-route-10 |
| scan shift, routed top | every chain shifts | 24 chains of 903 to 904 flops pass | `make scan-shift-frx_top` on top-route-10 |
| SLVT share | at most 28% | 0% at every level, routed | `make vt-share STAGE=final` on top-route-10, context-route-4, gather-route-5 |
| top aspect ratio | near 1.7:1 | 452.30 x 266.49 um, 1.70:1 | top-route-5 |
| plain channels | at most 12 um | 10 um | top-route-1 |
| static IR drop | 3% (2.0% top, 1.0% per partition) | context 0.68%; gather 0.80%; top 86.4% on VDD and 58.3% on VSS by the sign-off's load of each partition along its centre line (top-route-5), the top's own cells 4.92% on VDD and 8.75% on VSS with the partitions' power at zero (open) | context-eco-1, gather-route-4, top-route-5, top-ir-2 |
| routing, DRC, LVS | clean | context and gather 0 router markers, DRC and LVS pass; top 0 router markers and routing passes (top-route-10), DRC passes (3 of 3 on the deck's 249 windows) and LVS passes (top-route-5; not run on top-route-10) | context-eco-1, gather-route-4, top-route-5, top-route-10 |

Cell counts are far over the requirements' estimates because the design is register-bound and every
flip-flop maps to a QN-only cell and an inverter: the kit's only scan-capable flip-flops have QN alone. The
specification gives the measured sizes and the reason.

## What is closed and what is open

Closed: the specification and interface documents, the design review table (R1 to R29, R20 to R29 from
the review of the ECO revision's specification), the RTL at full size, the reference model and the
self-checking testbench (fifteen items in twelve runs, all passing, with directed cases for every design
review finding, a run that fills a port's handle queue to its room limit and the egress-rate cases),
coverage and mutants at the top level, the four-state runs of both revisions, scan insertion and the
shift simulation, the SRAM abstract generator and its QA, constraints for both modes at every level
with `axil_clk` declared as the divider makes it (`make check-clock-waveform`), the landing gates in
CI (10.6 minutes on four cores on commit c0cc2c8), the ECO revision's bench, coverage, mutants,
gate-level, power and IR checks (`signoff run signoff/frx_context.toml -D variant=eco` on
context-reclaim-4 and the sources of commit e840929), and the hand-off generator of the base revision
(`make handoff-base`). The context partition is routed and signs off on the current sources
(context-route-5). The top is routed with no router marker and every net annotated, on the gather
before the mend (top-route-10), and the clock report passes on every level and die-wide there.

**RTL freeze** is declared at commit c31364b, whose RTL every run up to top-route-7 used. After it, an RTL
change needs a reason from a report, a review or a failing test, named in its commit. Three have been
made since, each with its report in its commit and the bench, mutants and coverage passing on it: the
pull register on an enable (b8f9b6a, top-route-6), the pull port's skid register with the handle
queue read on registered state (0722682, top-route-8) and the credit ports' output register on an
enable (b68284e, top-route-9, routed in top-route-10). The gather's egress mend (cfe4c66) follows the
bench cases that show idle egress cycles with complete datagrams waiting, and the carry words ORed
(d3f2497) and the queue write (79dfd85) follow gather-route-6's congestion and gather-route-7's tree
report. The queue's ready marks, the fifth egress credit and the blocked-egress rule (c86ee9b) follow
the egress cases behind a held head and of carry reads into a held egress, which fail on the RTL of
4cf7ac8 (22, 22, 50, 13 and 33 cycles against 8, 8, 40, 8 and 32), and the registered head (6ee3811)
follows the first placement of c86ee9b. The bench, coverage and mutants pass on each. The ECO revision's RTL and
bench changes stand as patches in eco/ (see the ECO revision's specification); the base revision's
sources are unchanged.

Open, each listed in `signoff/pending` with its figure where a sign-off check fails:

- the gather's layout on the current RTL (gather-route-8): routed with no marker; sign-off on its
  final database of commit ceb3683 fails slack (setup -55.1 ps at the output `egr_done_tag[6]`, -47.4 ps
  at the carry words, hold -13.5 ps at FF at the `egr_req_data` inputs) and the clocks' port skew
  (54.1 ps against 44.4 ps). Each repair met timing by its own estimate and lost up to 57 ps in the
  route after it. The close stage (routed: setup -44.0 ps, hold -9.1 ps at FF) and the last stage
  (estimate +2.0 ps and +18.0 ps, route not ended when this was written) repair with margins for that
  loss. So the gather is not signed off; the top on it, the hand-off views and constraints (which carry
  the `axil_clk` waveform of commit 95632d2 once rebuilt), the gather's routed scan shift and the flat
  checks wait on it;
- weaknesses of the testbench: `test=egress_rate`'s mixed-stall case and its partition-0 bound also
  pass on the RTL before the egress mend of commit cfe4c66; the last-window overlap case catches a
  page-lookup mutant only because partition 0 gets an even page after a reset, which the
  specification leaves free; the two cases with a beat that keeps one word alone rely on the
  interface's one rule for such payload; the case of eight 72-byte datagrams behind a 2,048-byte one
  shows the fault it was written for only when the first of them turns ready in the long datagram's
  last cycles, so a landing-to-beat latency 2 cycles shorter passes it and one 5 cycles longer makes
  its 40 cycles unreachable; the dropped-overlap cases line a request up with a drop only while the
  descriptor path and the payload-to-drop path keep their present latencies; the three-partition
  carry cases rely on the first two payloads landing in different groups, which holds because lanes
  are served in port order; and the workload's held-head shape counts from the head's first beat, so
  it does not see a longer landing-to-beat latency;
- four mutants of the gather's own draw survive (26 of 30 caught, which passes): one column check
  stuck true, and an overlap flag of a beat's second page raised on its first too, neither of which
  changes an output of `frx_top`, since a page counts as drained only after its words are written
  and the first page's datagram is the same; and two that change which waiting queue entry is checked
  next (one slot left out of the check order's first choice, one offset of the order turned to the
  neighbouring slot), which delay a ready mark by a cycle or two in patterns that no case times;
- egress with `egr_tready` high while only one pair of partitions (0 and 1, or 2 and 3) has datagrams
  waiting: a datagram whose last beat needs a carry read takes two reads of one macro, so such
  one-beat datagrams leave at one beat per two cycles (`test=egress_rate`, carry rows of partition 0
  behind a long datagram: 15 cycles for 8 beats). This is the bound of one group's single-port macros,
  so it misses the requirements' one beat out per cycle in that shape, and the interface's throughput
  row states it. No read schedule of these macros meets it: such a beat takes bytes from nine words,
  its first and carry words lie in one macro, and a group's eight single-port macros give eight words a
  cycle, so any page arrangement stays at or below eight beats in nine cycles (the specification,
  Egress and the byte rotate);
- the top's setup: -177.0 ps at SS on 798 endpoints (top-route-10), the crossbar's request paths from
  the merge stage's pending flags and the lanes' queue heads through the grant and select logic to the
  registers beside the partitions' pins. The repair on the routed wires estimated -18.2 ps, and the
  route after it, which draws every net again, lost most of that on the paths' long repeater nets
  (top-route-10). No routed repair has closed these paths (top-eco-2 to -4, top-route-10);
  top-route-9's repair closed them on its estimates, but its route left 3,019 nets without a wire. A crossbar that selects the granted request a cycle after the grant (runs/top-place-13.patch)
  took the failing request bits at the detailed route from 677 to 294 of 857, but its worst bit only
  from -201.9 to -188.4 ps, since the long wire from the west band to those registers stays in the cycle
  (top-route-6, top-route-7), so it is not in the design;
- the top's hold: -32.3 ps at FF on 89 endpoints (128 in shift mode), the scan hops from the AXI-Lite
  registers (axil_clk) into the counters (clk), and the shift output at `axil_clk_out` (top-route-10).
  The chains now take each clock's registers together and hop once, from `clk` into `axil_clk`
  (commit 5e335d3, top-route-11); sign-off has not judged that hop;
- the top's slew: 147 pins over 320 ps at SS (top-route-10), most of them in one completion port's
  entries, on nets that the repair judged on estimates;
- the top's clocks check: port skew now passes at every corner (21.3 ps at SS against 44.4 ps), but 11
  clock pins see 70.9 ps of slew at TT against 60 ps (top-route-10);
- the top's IR drop (top-ir-2): the sign-off counts each partition with the power of its own run and
  draws it along a line through the partition's centre, which reads 86.4% on VDD at the gather. With
  the partitions' power at zero, the top's own cells read 4.92% on VDD at the clock tree's line buffers
  on the middle band's south edge and 8.75% on VSS in the east band, whose 30-um width holds no VSS M9
  column of the bump lattice. A moved M9 lattice, a VDD M8 row in the middle band and wider M5 straps
  read 2.37% and 2.39% by the same solve, and cost 19 ps and 35 overflowing gcells at global route;
- the flat timing check (`make flat-timing`, figures above);
- the ECO revision: specified, reviewed (R20 to R29). Its reclaim is qualified by the request in C3, and
  `make fourstate-eco` passes. Its physical ECO stage
  (flow/scripts/eco_patch.py and eco_patch.tcl) patches the routed context at the specification's points
  and proves the patched netlist equal to the resynthesized one at all 6,749 endpoints. The generator
  now splits the gates that the base shares between the cones that change and those that do not, and
  moves the count raise's folded accept terms together. With the qualified reclaim, 257 endpoints take
  the new netlist's cones (218 of them the egress queue's entries, at no cell cost): 707 cells added (492
  by the patch, 215 by repair) and 33 moved, 740 against the limit of 150 (context-reclaim-4, the fourth
  attempt after 4,141, 1,460 and 915). It routes clean and its slew is met, but setup at SS is -298.0 ps
  on the key compare in series with the page selection, so it is not signed off, and the top on its
  views and its hand-off views are not built;
- the release 1.0 run (`make signoff` from a clean checkout for both revisions, `signoff run
  --release`), which waits on the items above.

## Building

The flow needs the tools installed on this machine: `signoff` (the project's sign-off command), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and
the ASAP7 kit.

| command | what it does |
|---|---|
| `make test` | the testbench's fifteen runs through `signoff run signoff/frx_top.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same with the mutant runs, or with coverage |
| `make views` | the `ram_1r1w_128x64` LEF and Liberty, generated into build/views |
| `make check-views` | the views' QA, and its rejection of a damaged copy |
| `make place-frx_context` | synthesis, floorplan with scan flops, macros, pins, power grid, global placement with the chains stitched, detailed placement; also `frx_gather`, `frx_top` |
| `make final-frx_context` | clock tree, global and detailed routing, the ECO, fix and swap stages on the routed database (the gather also its close and last stages), fill, netlist, SPEF and GDS of a level |
| `make views-frx_context` | a routed partition's LEF and Liberty per corner, for the top |
| `make handoff` | the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, self-contained SDC per mode) in build/handoff/; `make handoff-base` or `handoff-eco` for one revision |
| `make check-handoff-sdc-bad` | the hand-off constraints' generator and check, each turning down bad inputs |
| `make scan-shift` | the shift simulation through every chain of every placed level |
| `make check-floorplan` | placed levels against the floorplan and scan targets |
| `make fourstate` | the four-state simulation of the synthesized netlists in Icarus |
| `make fourstate-eco` | the same on the ECO revision's netlists: the base top and gather with the patched context |
| `make clock-report`, `make vt-share`, `make flat-timing` | clock insertion and skew per level and flat, SLVT share and utilization, flat timing across the hierarchy |
| `make check-clock-waveform` | the divider's clock gate simulated in Icarus from either power-up phase, against `axil_clk` and `axil_clk_out` as the `func` constraints declare them on the synthesized top; `check-clock-waveform-bad` must see an evenly halved `axil_clk` and a missing netlist turned down |
| `make eco` | the ECO revision: eco/rtl.patch and eco/tb.patch applied to a copy of the sources in build/eco/src, the patched context synthesized with the base's settings, the functional ECO stage on the routed base database, fill, netlist, SPEF, GDS and views of `frx_context_eco`, and the top's stream on them |
| `make scan-shift-eco` | the shift simulation through the ECO revision's chains, on its routed database |
| `make signoff` | every level to GDS, then the sign-off command on each and the scripts above |
| `make ci` | what CI runs on every landing (`.ci/run`) |

The test command is `make ci`. The sign-off command `signoff` is a tool this project needs: only its
SIGNOFF PASS at every level signs the design off. Each stage saves a database under build/ and reruns only
when the content of its inputs changes. build/ may be a link to a folder outside the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/ (package, wrappers), top/, context/, gather/ |
| macros/ | the SRAM's behavioural model and the generator of its abstract views |
| tb/ | reference model and testbench |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the placement, clock tree, routing and scan stages, per level and shared |
| designs/, signoff/ | sign-off configurations; the `*.limits.toml` files are the specification's and locked |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the runs table and a record of each run that decided something |
| scripts/, tests/ | the project's own checks and their bad-input cases |
