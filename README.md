# Visaginas-FRX

Visaginas-FRX is the fragment reassembly crossbar of a 400G DPU. It takes up to eight 96-bit IP fragment
descriptors per cycle from the parser, finds each datagram's context, pulls the fragment payload into its own
page SRAM and, once every byte of a datagram has arrived, streams the datagram to the DMA block and posts a
completion. It is built in ASAP7 at 1.125 GHz (888.89 ps at SS, 0.63 V, 100 C) as a top level `frx_top`
with four context partitions `frx_context` (256 contexts each, four SRAMs) and one gather partition
`frx_gather` (16 KB of page SRAM in sixteen macros).

![routed top level (top-route-5): the four context partitions along the north, the gather along the south, the top's cell rows in the west, middle and east bands, the M8 and M9 grid, the clock nets of the designed tree and the clock trunk crossing the gather on M7](runs/top-route-5.png)

The block is **not signed off**. Both partitions sign off, and both were rebuilt from a clean checkout of
commit fe73d96 with every sign-off figure unchanged: the context (SIGNOFF PASS, context-route-4, as
context-eco-1) and the gather (SIGNOFF PASS, gather-route-5, as gather-route-4), whose grid set by the
SRAM column pitch takes its IR drop to 0.80% against 1.0%.

The top's latest run is top-route-9 (RTL and flow of commit 72febbc, on the rebuilt partitions). Its
pull ports now have a skid register beside the pull register, both placed at the pins, and read the
handle queue on registered state, so `pull_ready` reaches only those registers. It placed with setup
met (+0.2 ps), read -133.6 ps at global route (top-route-6: -246.8 ps), -186.5 ps at its detailed route
with no router marker (top-route-6: -245.4 ps), and its routed repair left 9 endpoints at -84.5 ps on its
estimates, all clock gate enables of one completion port from `cpl_ready`; the crossbar's request paths,
which no earlier repair closed, closed there. On its final database the clock report passes for the
first time (every register of the die within 440.6 to 517.2 ps at SS, skew 76.6 ps against 100 ps),
and the scan chains shift. But that database is not a valid layout: the incremental route after the
repair left 3,019 signal nets without a wire, 1,518 of them the outputs of the clock trim's pads that
the repair stage made (the flat timing check found them; the sign-off's parasitics check fails on 3,029
nets), so its sign-off figures (setup at SS -56.7 ps, hold at
FF -19.5 ps) are not the design's. Commit a692c6e makes that stage fail on any signal net left without
a wire; its attempt to bring those nets into the incremental route (taking each off its driver and
putting it back) did not take them up, and the stage stopped on 3,019 unrouted nets (top-route-9c), so
the top has no valid final database.
Commit b68284e takes the credit ports' output register off its clock gate, as the pull port's, which
took the completion port's enables from -98.4 to -19.2 ps at the tree stage (top-grt-10); no run of that
RTL has reached sign-off.

The ECO revision passes its bench, coverage and mutants on the patched sources and its netlist
patch routes clean, but after three attempts it changes 915 cells against the 150 allowed
(context-reclaim-3) and misses setup by 294.8 ps, so it has no signed-off layout.

## Targets and results

Figures come from the RTL of commit c31364b and the flow commit that each run's record names, measured
by the run that each row names (records under runs/). The bench figures come from
`make test`, `make mutants` and `make coverage` on the RTL of commit b68284e (the current RTL and
bench, with the handle-queue run); the same figures but coverage's branch share (99.28%) were read on
commit 79e08b9 before the three RTL changes since the freeze. Timing is at the slow corner for setup and the fast corner for hold, with 5%
derates and 27/8 ps uncertainty; placement figures use ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| peak descriptors per cycle | 8.0 | 8.0 | `make coverage` (`test=workload`) |
| sustained descriptors per cycle | 4.0 | 5.307 | same |
| ingress beats per cycle | 1.0 | 1.0 | same |
| egress beats per cycle | 1.0 | 1.0 | same |
| descriptor to context write, uncontended | 12 cycles | 10 cycles by the pipeline; pull on `pull_` checked within 14 | same, `test=windows` |
| line and branch coverage | 90% | 99.56% lines, 99.30% branches | `make coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 in control | `make mutants` |
| four-state run after reset | no unknown control output | 3,589 of 3,589 checks pass | `make fourstate` |
| scan chains | at most 1,000 flops, every chain shifts | context 8 x 757, gather 10 x 714; both shift clean | `make scan-shift-frx_context scan-shift-frx_gather` |
| context partition cells | 18,000 (estimate) | 29,536 synthesized, 33,564 routed | context-route-4 |
| gather partition cells | 20,000 (estimate) | 47,010 placed with scan and port buffers (gather-place-6), 53,658 routed | gather-route-5 |
| top cells of its own | 16,000 (the requirements' estimate); planned 56,000 from the first full synthesis, sign-off bar 84,000 | 56,146 logic cells; the size check counts 61,339 cells in the synthesized netlist and passes | top-size-1, `signoff run --only size` on commit 47595c7 |
| context start utilization | 54% | 53.9% | context-place-7 |
| gather start utilization | 47% | 46.9% | gather-place-6 |
| context clock insertion and skew | 250 to 300 ps inside, 100 ps die-wide | 228 to 263 ps, 34 ps | context-route-4 |
| gather clock insertion and skew | same | 297.8 to 367.1 ps, 69.3 ps (over the partitions' 250 to 300 ps) | gather-route-5 |
| context slack, sign-off | 0 | setup +0.8 ps, hold +2.1 ps | context-route-4 |
| gather slack, sign-off | 0 | setup +2.2 ps, hold +2.0 ps | gather-route-5 |
| top clock insertion | 595 ps to every flop and SRAM pin, 100 ps skew die-wide | die-wide 411.3 to 515.6 ps, skew 104.3 ps (open); every register within 595 ps; 429.3 to 685.9 ps in top-route-4 | `make clock-report` on top-route-5 |
| flat timing | 0 | setup at SS -240.4 ps (1,358 endpoints), hold at FF -38.2 ps (1,233 endpoints) (open); top-eco-2, the repair of top-route-4, -156.5 and -62.1 ps | `make flat-timing` on top-route-5 |
| scan shift, routed top | every chain shifts | 24 chains of 883 to 884 flops pass, with the tree's 1,206 gate clones | `make scan-shift-frx_top` on top-route-5 |
| SLVT share | at most 28% | 0% at every level, routed | `make vt-share STAGE=final` on top-route-5, context-eco-1, gather-eco-1 |
| top aspect ratio | near 1.7:1 | 452.30 x 266.49 um, 1.70:1 | top-route-5 |
| plain channels | at most 12 um | 10 um | top-route-1 |
| static IR drop | 3% (2.0% top, 1.0% per partition) | context 0.68%; gather 0.80%; top 86.4% on VDD and 58.3% on VSS at the gather's one-node load, its own cells up to 4.98% and 7.07% (open) | context-eco-1, gather-route-4, top-route-5 |
| routing, DRC, LVS | clean | context and gather 0 router markers, DRC and LVS pass; top 0 router markers and routing passes (top-route-5), DRC passes (3 of 3 on the deck's 249 windows) and LVS passes | context-eco-1, gather-route-4, top-route-5 |

Cell counts are far over the requirements' estimates because the design is register-bound and every
flip-flop maps to a QN-only cell and an inverter: the kit's only scan-capable flip-flops have QN alone. The
specification gives the measured sizes and the reason.

## What is closed and what is open

Closed: the specification and interface documents, the design review table (R1 to R29, R20 to R29 from
the review of the ECO revision's specification), the RTL at full size, the reference model and the
self-checking testbench (fifteen items in twelve runs, all passing, with directed cases for every design
review finding and a run that fills a port's handle queue to its room limit), coverage and mutants at the top level, the four-state run, scan insertion and the shift
simulation, the SRAM abstract generator and its QA, constraints for both modes at every level, the
landing gates in CI (7.6 minutes on four cores on commit d2d1019), and the hand-off views of the base revision
(`make handoff-base`). Both partitions are routed to GDS with routed views, and the top is routed with
no router marker (top-route-5, top-route-6). Both partitions sign off, rebuilt from a clean checkout
(context-route-4, gather-route-5).

**RTL freeze** is declared at commit c31364b, whose RTL every run up to top-route-7 used. After it, an RTL
change needs a reason from a report, a review or a failing test, named in its commit. Three have been
made since, each with its report in its commit and the bench, mutants and coverage passing on it: the
pull register on an enable (b8f9b6a, top-route-6), the pull port's skid register with the handle
queue read on registered state (0722682, top-route-8) and the credit ports' output register on an
enable (b68284e, top-route-9). The ECO revision's RTL and
bench changes stand as patches in eco/ (see the ECO revision's specification); the base revision's
sources are unchanged.

Open, each listed in `signoff/pending` with its figure where a sign-off check fails:

- the top's clock tree: the designed tree (top-cts-8, routed in top-route-5) puts every register of the
  die within 411.3 to 515.6 ps at SS, so insertion is met, but the skew is 104.3 ps against 100 ps,
  18 of 4,000 port registers lie 47.5 ps from their mean against 44.4 ps, and 22 clock pins see 72.2 ps
  of slew at TT against 60 ps. The builder's tree of top-route-4 spread 429.3 to 685.9 ps (256.6 ps);
- the top's setup and hold: setup at SS -240.4 ps on 1,354 endpoints, the lanes' request paths into the
  crossbar with 991 ps of data, and hold at FF -34.7 ps on 608 endpoints (top-route-5), since no repair
  runs between the tree stage and sign-off there. The top's repair stage on the routed wires took
  top-route-4 from -181.6 to -144.5 ps of setup and from 5,699 to 2,488 hold misses at FF, but its whole
  route rerouted the clock and left five router markers (top-eco-2). On top-route-5 the same repair met
  hold at every corner and left setup at -126.5 ps on its estimates with 1,572 cells added (4.5% of the
  nets touched, so the route is incremental), but that route stopped twice on pins without access and
  then in the router's post processing (DRT-0206), so it has no routed database (top-eco-3);
- the top's request paths into the crossbar, which no repair has closed in three attempts (top-eco-2, -3
  and -4, stalling near -126 ps). A crossbar that selects the granted request a cycle after the grant
  (runs/top-place-13.patch) took the failing request bits at the detailed route from 677 to 294 of 857
  and the TNS from -92.2 to -40.4 ns, but its worst bit only from -201.9 to -188.4 ps, since the long
  wire from the west band to the registers beside the partitions' pins stays in the cycle (top-route-6,
  top-route-7), so it is not in the design. The worst paths of both are now the pull issues' clock gate
  enables from `pull_ready` (-245.4 ps), whose gate clones are clocked about 140 ps before the ports'
  reference. The top's tree also clocks the gather's pin for gather-eco-1's latency (368 ps) while the
  rebuilt gather's registers lie at 297.8 to 367.1 ps. The flow now takes the rebuilt partitions'
  midpoints (246 and 332 ps), which no run has used yet;
- the top's slew (626 pins over 320 ps at SS in top-route-5, 199 after the repair of top-eco-2);
- the top's IR drop and grid (top-ir-1): the sign-off counts each partition with the power of its own
  run (259.1 mW in all in top-route-5) and reports each partition at one node at its centre, which
  reads 86.4% on VDD at the gather's; the top's own cells read up to 4.98% on VDD beside that node and
  7.07% on VSS in the east band (top-route-5), through its 0.12-um M5 straps. A grid with M5 at 5.4 um
  read 0.66% by the project's probe but did not converge in global placement;
- the flat checks (`make clock-report`, `make flat-timing`, figures above);
- the ECO revision: specified, reviewed (R20 to R29), its RTL and bench patches pass the bench (12 of
  12), coverage (99.56% lines) and mutants on the patched sources. Its physical ECO stage
  (flow/scripts/eco_patch.py and eco_patch.tcl) patches the routed context at the specification's points
  and proves the patched netlist equal to the resynthesized one at all 6,749 endpoints. The generator
  now splits the gates that the base shares between the cones that change and those that do not, and
  moves the count raise's folded accept terms together, which leaves 98 endpoints to the new netlist's
  cones: 873 cells added (600 by the patch, 273 by repair) and 42 moved, 915 against the limit of 150
  (context-reclaim-3, the third attempt after 4,141 and 1,460). The points alone map to 161 cells, and
  the loops' page selection still differs in a way that the page-map points do not carry. It routes
  clean and its slew is met, but setup at SS is -294.8 ps on the key compare in series with the page
  selection, so it is not signed off, and the top on its views and its hand-off views are not built;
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
| `make final-frx_context` | clock tree, global and detailed routing, the ECO stage on the routed database, fill, netlist, SPEF and GDS of a level |
| `make views-frx_context` | a routed partition's LEF and Liberty per corner, for the top |
| `make handoff` | the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, self-contained SDC per mode) in build/handoff/; `make handoff-base` or `handoff-eco` for one revision |
| `make check-handoff-sdc-bad` | the hand-off constraints' generator and check, each turning down bad inputs |
| `make scan-shift` | the shift simulation through every chain of every placed level |
| `make check-floorplan` | placed levels against the floorplan and scan targets |
| `make fourstate` | the four-state simulation of the synthesized netlists in Icarus |
| `make clock-report`, `make vt-share`, `make flat-timing` | clock insertion and skew per level and flat, SLVT share and utilization, flat timing across the hierarchy |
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
