# Visaginas-FRX

Visaginas-FRX is the fragment reassembly crossbar of a 400G DPU. It takes up to eight 96-bit IP fragment
descriptors per cycle from the parser, finds each datagram's context, pulls the fragment payload into its own
page SRAM and, once every byte of a datagram has arrived, streams the datagram to the DMA block and posts a
completion. It is built in ASAP7 at 1.125 GHz (888.89 ps at SS, 0.63 V, 100 C) as a top level `frx_top`
with four context partitions `frx_context` (256 contexts each, four SRAMs) and one gather partition
`frx_gather` (16 KB of page SRAM in sixteen macros).

![routed top level (top-route-3), shaded by cell density: the four context partitions along the north, the gather along the south, the top's own logic in the west, middle and east bands](runs/top-route-3.png)

The block is **not signed off**. The context partition signs off (SIGNOFF PASS, context-eco-1): a fix
stage on its routed database cleared the two router markers at its SRAM pins. The gather (gather-eco-1)
passes every sign-off check but IR drop (1.40% against 1.0%): the fix stage cleared its clock-pin slew and
setup misses and a threshold-voltage swap its last hold misses, with no wire moved. The top's latest pass is
top-route-3: its clock pin now faces the gather's clock pin on M7 and crosses the gather as the plan has
it, its tree has buffers at most 80 um apart, its test enable is buffered, and its grid's via stacks
keep within the deck's M6 and M7 width rules. Every partition register lands within 595 ps, the top's own
registers do not yet (flat, die-wide 459.0 to 744.8 ps at SS), and no repair runs on the top
after its tree stage, so its routed timing is far from met: flat setup at SS -318.7 ps and hold at FF
-121.0 ps. Every sign-off check has run on it: it passes function (bench, equivalence, RTL proof,
gate-level runs, mutants, coverage), crossings, structure, grid, placement, macros, parasitics, corners,
the constraint checks and DRC (no M6 or M7 width marker in the windows it drew), is open on slack, electrical (808
pins over the slew limit at SS), clocks (port skew 136.8 ps) and IR, and fails routing and LVS on one
short where the clock net crosses the gather, which also spoils its IR figure; the records top-route-1
to top-route-3 give every run. A first run of this pass (top-route-2) had a
functional net broken by the scan reorder, which the sign-off's equivalence check found; the reorder is
fixed and now checks itself. Figures below come
from the runs named in each row, on the RTL of commit c31364b and the flow commit that each run's record
names.

## Targets and results

Figures come from the RTL of commit c31364b and the flow commit that each run's record names, measured
by the run that each row names (records under runs/). The bench figures come from
`signoff run signoff/frx_top.toml --only lock,design,bench,mutants,coverage` on commit 2e93124, which
carries the current bench. Timing is at the slow corner for setup and the fast corner for hold, with 5%
derates and 27/8 ps uncertainty; placement figures use ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| peak descriptors per cycle | 8.0 | 8.0 | `make coverage` (`test=workload`) |
| sustained descriptors per cycle | 4.0 | 5.307 | same |
| ingress beats per cycle | 1.0 | 1.0 | same |
| egress beats per cycle | 1.0 | 1.0 | same |
| descriptor to context write, uncontended | 12 cycles | 10 cycles by the pipeline; pull on `pull_` checked within 14 | same, `test=windows` |
| line and branch coverage | 90% | 99.5% lines, 99.0% branches | `make coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | passed | `make mutants` |
| four-state run after reset | no unknown control output | 3,589 of 3,589 checks pass | `make fourstate` |
| scan chains | at most 1,000 flops, every chain shifts | context 8 x 757, gather 10 x 714; both shift clean | `make scan-shift-frx_context scan-shift-frx_gather` |
| context partition cells | 18,000 (estimate) | 29,536 synthesized, 33,564 routed | context-eco-1 |
| gather partition cells | 20,000 (estimate) | 47,010 placed with scan and port buffers, 54,246 routed | gather-eco-1 |
| top cells of its own | 16,000 (estimate); sign-off bar 48,000 logic cells | 56,146 logic cells; best of three attempts 49,836 (open) | top-size-1 |
| context start utilization | 54% | 53.9% | context-place-7 |
| gather start utilization | 47% | 46.9% | gather-place-6 |
| context clock insertion and skew | 250 to 300 ps inside, 100 ps die-wide | 228 to 263 ps, 34 ps | context-eco-1 |
| gather clock insertion and skew | same | 317 to 405 ps, 89 ps (over the partitions' 250 to 300 ps) | gather-eco-1 |
| context slack, sign-off | 0 | setup +0.8 ps, hold +2.1 ps | context-eco-1 |
| gather slack, sign-off | 0 | setup +0.2 ps, hold +2.0 ps | gather-eco-1 |
| top clock insertion | 595 ps to every flop and SRAM pin, 100 ps skew die-wide | die-wide 459.0 to 744.8 ps, skew 285.7 ps; every partition register within 595 ps, the top's own 489.7 to 744.8 ps (open) | `make clock-report` on top-route-3 |
| flat timing | 0 | setup at SS -318.7 ps (2,382 endpoints), hold at FF -121.0 ps (6,576 endpoints) (open) | `make flat-timing` on top-route-3 |
| scan shift, routed top | every chain shifts | 24 chains of 883 to 884 flops pass | `make scan-shift-frx_top` on top-route-3 |
| SLVT share | at most 28% | 0% at every level, routed | `make vt-share STAGE=final` on top-route-3, context-eco-1, gather-eco-1 |
| top aspect ratio | near 1.7:1 | 452.30 x 266.49 um, 1.70:1 | top-route-3 |
| plain channels | at most 12 um | 10 um | top-route-1 |
| static IR drop | 3% (2.0% top, 1.0% per partition) | context 0.68%; gather 1.40% (open); top 3.74% (open; top-route-3 reads the clock net's short) | context-eco-1, gather-eco-1, top-route-1 |
| routing, DRC, LVS | clean | context and gather 0 router markers, DRC and LVS pass; top DRC passes, 16 router markers and one LVS short where the clock net crosses the gather (open) | context-eco-1, gather-eco-1, top-route-3 |

Cell counts are far over the requirements' estimates because the design is register-bound and every
flip-flop maps to a QN-only cell and an inverter: the kit's only scan-capable flip-flops have QN alone. The
specification gives the measured sizes and the reason.

## What is closed and what is open

Closed: the specification and interface documents, the design review table (R1 to R19), the RTL at full
size, the reference model and the self-checking testbench (fifteen runs, all passing, with directed cases
for every design review finding), coverage and mutants at the top level, the four-state run, scan
insertion and the shift simulation, the SRAM abstract generator and its QA, constraints for both modes at
every level, and the landing gates in CI. Both partitions are routed to GDS with routed views. The context
partition signs off (context-eco-1), and the gather passes every sign-off check but IR drop (gather-eco-1).
The bench's model now keeps an
accepted fragment's pull, pages and payload when the next request aborts its datagram, which was the cause
of the `reset_order,resets` failures at other seeds (they pass at seeds 1 to 12), and the older directed
tests keep their handles in plain arrays, away from Verilator's `push_back` fault. The partitions run
the top's twelve bench runs, second-review tests included, at RTL and gate level.

**RTL freeze** is declared at commit c31364b, whose RTL every later run used. After it, an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

Open, each listed in `signoff/pending` with its figure where a sign-off check fails:

- the top's size check (56,146 logic cells against 48,000; three attempts in top-size-1);
- the gather's IR drop (1.36% on VDD, 1.40% on VSS at column 2's group-1 SRAM, gather-eco-1);
- the top's clock insertion: with the clock pin over the gather and repeaters every 80 um the top's own
  registers arrive 489.7 to 744.8 ps at SS and every partition register within 595 ps (top-route-3), but
  the top's main tree is deep (its root output about 180 ps after the port, some 270 ps more to the
  leaves), the gather's pin is fed from the root's location, and clock gate clones did not shorten it
  (top-cts-6 in top-route-2);
- setup at the enables of the top's clock gates and from the lanes' queues into the crossbar (top-route-3:
  setup at SS -318.7 ps on 1,505 endpoints before any repair on routed wires);
- hold at the top: 11,783 hold buffers go in at the tree stage, most of them on the payload inputs, and the
  routed tree leaves hold at FF -106.3 ps on 5,598 endpoints (top-route-3);
- the top's ECO stage: its repair on extracted wires met setup to -29.8 ps and hold to +2.0 ps with 7,440
  hold buffers, but the incremental global route of the 29,268 touched nets did not end in 63 minutes
  (top-eco-1 in top-route-2);
- the top's slew (808 pins over 320 ps at SS, nets as routed that no repair has seen), and the clock net's
  16 router markers and LVS short where it crosses the gather on M7 (top-route-3);
- the top's clock checks (top-route-3: port skew at SS 136.8 ps against 44.4 ps, clock slew at TT
  159.2 ps against 60 ps) and IR drop (3.74% against 2.0% in top-route-1; top-route-3's 86.4% measures the
  clock net's short to the supplies);
- the top's routing and LVS: the clock net's 18 shorts with the gather's supply pins (top-route-3);
- the flat checks: `make clock-report` die-wide 459.0 to 744.8 ps and 285.7 ps of skew against 595 and
  100 ps, `make flat-timing` setup at SS -318.7 ps and hold at FF -121.0 ps (top-route-3);
- the ECO revision: the functional ECO stage on the routed context (context-reclaim-1) proves every
  endpoint of the patch equal to the resynthesized netlist, but adds 4,065 cells and moves 76 against the
  specification's 150, leaves setup at SS at -241.0 ps after repair, and its detailed route has not been
  run to the end; the top on the ECO revision's views has not been built or signed off.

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
