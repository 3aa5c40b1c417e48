# Visaginas-FRX

Visaginas-FRX is the fragment reassembly crossbar of a 400G DPU. It takes up to eight 96-bit IP fragment
descriptors per cycle from the parser, finds each datagram's context, pulls the fragment payload into its own
page SRAM and, once every byte of a datagram has arrived, streams the datagram to the DMA block and posts a
completion. It is built in ASAP7 at 1.125 GHz (888.89 ps at SS, 0.63 V, 100 C) as a top level `frx_top`
with four context partitions `frx_context` (256 contexts each, four SRAMs) and one gather partition
`frx_gather` (16 KB of page SRAM in sixteen macros).

![placed top level: the four context partitions along the north, the gather along the south, the top's own logic in the west, middle and east bands](runs/top-place-8.png)

The block is **not signed off**. The context partition now passes every sign-off check but routing, which
stays open on two router markers at SRAM pin edges (context-route-3). The gather's second routed run
(gather-route-3), with its M6 straps back at 5.4 um, port buffers and the revised tree stage, passes 23
checks with 0 router markers; it stays open on IR drop (1.40% against 1.0%), clock-pin slew on 8 pins and
26.8 ps of setup on two payload inputs. The top has a clock tree of its own (top-cts-2): one tree
through its 333 clock gates, early groups padded and the partition pins fed from the root, so that every
level's registers arrive near 584 ps. That is over the 595-ps insertion limit once the partitions' own
trees are counted, its clock-gate enables miss setup by up to 108 ps, and hold repair stops at the
resizer's buffer limit, so the top is not routed. Figures below come from the runs named in each row, on
the RTL of commit c31364b and the flow commit that each run's record names.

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
| context partition cells | 18,000 (estimate) | 29,536 synthesized, 33,558 routed | context-route-3 |
| gather partition cells | 20,000 (estimate) | 47,010 placed with scan and port buffers, 54,238 routed | gather-route-3 |
| top cells of its own | 16,000 (estimate); sign-off bar 48,000 logic cells | 56,146 logic cells; best of three attempts 49,836 (open) | top-size-1 |
| context start utilization | 54% | 53.9% | context-place-7 |
| gather start utilization | 47% | 46.9% | gather-place-6 |
| context clock insertion and skew | 250 to 300 ps inside, 100 ps die-wide | 228 to 263 ps, 34 ps | context-route-3 |
| gather clock insertion and skew | same | 317 to 405 ps, 88 ps (open) | gather-route-3 |
| context slack, sign-off | 0 | setup +0.7 ps, hold +0.9 ps | context-route-3 |
| gather slack, sign-off | 0 | setup -26.8 ps (2 endpoints), hold met | gather-route-3 |
| top clock insertion | 595 ps to every flop and SRAM pin, 100 ps skew die-wide | top registers 584 ps on average, partition pins 257 to 351 ps; with the partitions' trees over 595 ps (open) | top-cts-2 |
| SLVT share | at most 28% | 0% at every level | `make vt-share STAGE=place` |
| top aspect ratio | near 1.7:1 | 452.30 x 266.49 um, 1.70:1 | top-place-8 |
| plain channels | at most 12 um | 10 um | top-place-8 |
| static IR drop | 3% (2.0% top, 1.0% per partition) | context 0.68%; gather 1.40% (open); top not run | context-route-3, gather-route-3 |
| routing, DRC, LVS | clean | context 2 router markers, DRC and LVS pass; gather 0 markers, DRC and LVS pass; top not routed | context-route-3, gather-route-3 |

Cell counts are far over the requirements' estimates because the design is register-bound and every
flip-flop maps to a QN-only cell and an inverter: the kit's only scan-capable flip-flops have QN alone. The
specification gives the measured sizes and the reason.

## What is closed and what is open

Closed: the specification and interface documents, the design review table (R1 to R19), the RTL at full
size, the reference model and the self-checking testbench (fifteen runs, all passing, with directed cases
for every design review finding), coverage and mutants at the top level, the four-state run, scan
insertion and the shift simulation, the SRAM abstract generator and its QA, constraints for both modes at
every level, and the landing gates in CI. Both partitions are routed to GDS with routed views. The context
partition passes every sign-off check but routing (context-route-3); the gather passes equivalence, LVS,
DRC, routing, crossings, electrical, hold, the bench and its gate-level runs (gather-route-3). The bench's model now keeps an
accepted fragment's pull, pages and payload when the next request aborts its datagram, which was the cause
of the `reset_order,resets` failures at other seeds (they pass at seeds 1 to 12), and the older directed
tests keep their handles in plain arrays, away from Verilator's `push_back` fault. The partitions run
the top's twelve bench runs, second-review tests included, at RTL and gate level.

**RTL freeze** is declared at commit c31364b, whose RTL every later run used. After it, an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

Open, each listed in `signoff/pending` with its figure where a sign-off check fails:

- the top's size check (56,146 logic cells against 48,000; three attempts in top-size-1);
- the context's two router markers where the SRAM abstract's M4 obstruction meets its edge pins;
- the gather's IR drop (1.36% on VDD, 1.40% on VSS at column 2's group-1 SRAM), clock-pin slew of 120 ps
  on 8 pins, and 26.8 ps of setup on two payload inputs behind their port buffers (gather-route-3);
- the top's tree (top-cts-2): the registers arrive at 584 ps on average, so the die-wide insertion is
  over 595 ps once the partitions' trees are counted;
  clock-gate enables fed from input ports miss setup by up to 108 ps, because a gate is clocked about
  180 ps ahead of its registers and `pull_ready` reaches `g_pull[6]`'s gate through logic across the
  middle band; hold repair stops at the resizer's buffer limit with -57 ps left, mostly scan hops between
  registers of different groups;
- the clock-gate enables of the pin registers: `g_pull[6]`'s `pull_valid` register, which drives its pin
  at the west edge, was placed 274 um east beside the handle queue that feeds it, so `pull_ready` runs
  east to the ready logic and back west to the gate of the pull register at x = 54 um, and a gate is
  clocked about 180 ps ahead of its registers. The next top placement needs a region that keeps the pin
  registers beside their pins;
- the top's routing and sign-off, which wait for the items above and for the top to be placed again on
  the new partition views (the context's pins moved in context-route-3), and the flat clock and timing
  checks across the hierarchy;
- the ECO revision.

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
