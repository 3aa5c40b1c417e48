# Visaginas-FRX

Visaginas-FRX is the fragment reassembly crossbar of a 400G DPU. It takes up to eight 96-bit IP fragment
descriptors per cycle from the parser, finds each datagram's context, pulls the fragment payload into its own
page SRAM and, once every byte of a datagram has arrived, streams the datagram to the DMA block and posts a
completion. It is built in ASAP7 at 1.125 GHz (888.89 ps at SS, 0.63 V, 100 C) as a top level `frx_top`
with four context partitions `frx_context` (256 contexts each, four SRAMs) and one gather partition
`frx_gather` (16 KB of page SRAM in sixteen macros).

![placed top level: the four context partitions along the north, the gather along the south, the top's own logic in the west, middle and east bands](runs/top-place-8.png)

The block is **not signed off**. Both partitions now reach a routed database, a GDS and routed views,
and each has a full sign-off report. The context partition fails only on port buffers, 1.8 ps of setup
on ten crossbar inputs and four router markers at SRAM pin edges. The gather fails on IR drop (2.5%
against 1.0%), clock-pin slew at one column, signal slew and port buffers, 6 ps of hold on two
endpoints. The top is placed on the routed
partition views (+6.4 ps with ideal clocks); its first clock tree put the partition pins on one tree
with its 328 clock gates and came out far over the insertion limit (top-cts-1), so its routing and
sign-off are still to come. Figures below come from
the runs named in each row, on the RTL of commit 60270c3 and the flow of the commit that carries this
README.

## Targets and results

Figures come from the RTL of commit f4fc6a9 and the flow of the commit that carries this README, measured
by the run that each row names (records under runs/). The bench figures were measured again after the
top's reset registers were kept apart in the next commit, with the same results. Timing is at the slow corner for setup and the fast
corner for hold, with 5% derates and 27/8 ps uncertainty; placement figures use ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| peak descriptors per cycle | 8.0 | 8.0 | `make coverage` (`test=workload`) |
| sustained descriptors per cycle | 4.0 | 5.248 | same |
| ingress beats per cycle | 1.0 | 1.0 | same |
| egress beats per cycle | 1.0 | 1.0 | same |
| descriptor to context write, uncontended | 12 cycles | 10 cycles by the pipeline; pull on `pull_` checked within 14 | same, `test=windows` |
| line and branch coverage | 90% | 99.5% lines, 99.0% branches | `make coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | passed | `make mutants` |
| four-state run after reset | no unknown control output | 3,589 of 3,589 checks pass | `make fourstate` |
| scan chains | at most 1,000 flops, every chain shifts | context 8 x 757, gather 10 x 714; both shift clean | `make scan-shift-frx_context scan-shift-frx_gather` |
| context partition cells | 18,000 (estimate) | 29,536 synthesized, 33,787 routed | context-route-2 |
| gather partition cells | 20,000 (estimate) | 45,361 placed with scan, 53,088 routed | gather-route-2 |
| top cells of its own | 16,000 (estimate); sign-off bar 48,000 logic cells | 56,146 logic cells; best of three attempts 49,836 (open) | top-size-1 |
| context start utilization | 54% | 53.7% | context-place-6 |
| gather start utilization | 47% | 46.9% | gather-place-5 |
| context clock insertion and skew | 250 to 300 ps inside, 100 ps die-wide | 237 to 263 ps, 26 ps (sign-off: 246 ps, 26 ps) | context-route-2 |
| gather clock insertion and skew | same | 299 to 379 ps, 80 ps (open) | gather-route-2 |
| context slack, sign-off | 0 | setup -1.8 ps (10 endpoints), hold +0.6 ps | context-route-2 |
| gather slack, sign-off | 0 | setup met, hold -6.0 ps (2 endpoints) | gather-route-2 |
| SLVT share | at most 28% | 0% at every level | `make vt-share STAGE=place` |
| top aspect ratio | near 1.7:1 | 452.30 x 266.49 um, 1.70:1 | top-place-8 |
| plain channels | at most 12 um | 10 um | top-place-8 |
| static IR drop | 3% (2.0% top, 1.0% per partition) | context 0.68%; gather 2.52% (open); top not run | context-route-2, gather-route-2 |
| routing, DRC, LVS | clean | context 4 router markers, DRC and LVS pass; gather 0 markers, DRC and LVS pass; top global route 527 tracks over on placed views | context-route-2, gather-route-2, top-grt-4 |

Cell counts are far over the requirements' estimates because the design is register-bound and every
flip-flop maps to a QN-only cell and an inverter: the kit's only scan-capable flip-flops have QN alone. The
specification gives the measured sizes and the reason.

## What is closed and what is open

Closed: the specification and interface documents, the design review table (R1 to R19), the RTL at full
size, the reference model and the self-checking testbench (fifteen runs, all passing, with directed cases
for every design review finding), coverage and mutants at the top level, the four-state run, scan
insertion and the shift simulation, the SRAM abstract generator and its QA, constraints for both modes at
every level, and the landing gates in CI. Both partitions are routed to GDS with routed views, and each
has passed equivalence with its RTL and synthesized netlist, LVS, DRC, clock-domain crossings, the clock and
exception checks, the bench and its gate-level runs in their latest sign-off run.

Open, each listed in `signoff/pending` with its figure:

- the top's size check (56,146 logic cells against 48,000; three attempts in top-size-1);
- the context's port buffers, 1.8 ps of setup on ten crossbar inputs, and four router markers where the
  SRAM abstract's M4 obstruction meets its edge pins;
- the gather's IR drop, whose M6 straps at 10.8 um are too sparse for its sixteen SRAMs; its clock-pin slew
  at one column, its signal slew and port buffers, and 6 ps of hold;
- the gather's clock skew (80 ps inside the partition), which leaves little of the 100-ps die-wide budget;
- the top's clock tree, whose first run balanced the partition pins with the clock gates at about 700 ps
  (top-cts-1), its routing and sign-off, and the flat clock and timing checks across the hierarchy;
- the bench's `reset_order,resets` run fails with seeds 2, 3 and 5 (NO_PAGES with at most 7 pages in use),
  which the sign-off set does not run; it is not yet diagnosed;
- under Verilator 5.046, `push_back` on the handle list of an element of a local array of plans records
  the wrong handles, so some waits in the older directed tests wait on another handle than intended;
  the new tests avoid the pattern and the older ones are still to be rewritten;
- the partitions' own test lists do not yet include the top's directed tests for the plan's second
  review;
- the RTL freeze, which waits for the top's runs, and the ECO revision.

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
