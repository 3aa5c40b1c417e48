# Visaginas-FRX

Visaginas-FRX is the fragment reassembly crossbar of a 400G DPU. It takes up to eight 96-bit IP fragment
descriptors per cycle from the parser, finds each datagram's context, pulls the fragment payload into its own
page SRAM and, once every byte of a datagram has arrived, streams the datagram to the DMA block and posts a
completion. It is built in ASAP7 at 1.125 GHz (888.89 ps at SS, 0.63 V, 100 C) as a top level `frx_top`
with four context partitions `frx_context` (256 contexts each, four SRAMs) and one gather partition
`frx_gather` (16 KB of page SRAM in sixteen macros).

![placed top level: the four context partitions along the north, the gather along the south, the top's own logic in the west, middle and east bands](runs/top-place-4.png)

The block is **not signed off**. The RTL, the testbench and placement of every level are in place, and every
level meets timing at placement; scan insertion, clock trees, routing, GDS and the full sign-off run have not
been run yet.

## Targets and results

Figures come from the RTL of commit 4003574, measured by the run that each row names (records under
runs/). Placement figures are at the slow corner with ideal clocks, 5% derates and 27 ps uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| peak descriptors per cycle | 8.0 | 8.0 | `signoff run signoff/frx_top.toml --only lock,design,bench`, `test=workload` |
| sustained descriptors per cycle | 4.0 | 5.248 | same |
| ingress beats per cycle | 1.0 | 1.0 | same |
| egress beats per cycle | 1.0 | 1.0 | same |
| descriptor to context write, uncontended | 12 cycles | 10 cycles by the pipeline; pull on `pull_` checked within 14 | same, `test=windows` |
| mutants caught | 85% of 30, 70% of 20 in control | 50 of 50 (47 caught, 3 hung) | `--only lock,design,bench,mutants` |
| context partition cells | 18,000 (estimate) | 29,540 synthesized, 29,015 placed, CQ_DEPTH 8 | context-place-4 |
| gather partition cells | 20,000 (estimate) | 45,787 synthesized, 45,474 placed | gather-place-3 |
| top cells of its own | 16,000 (estimate); sign-off bar 48,000 logic cells | 61,806 synthesized (55,894 logic cells at top-place-1) | top-place-4 |
| context start utilization | 54% | 53.6% | context-place-4 |
| gather start utilization | 47% | 47.0% | gather-place-3 |
| placed worst setup slack, context | -44 ps at placement (888.89 ps period) | -9.4 ps | context-place-4 |
| placed worst setup slack, gather | same | +2.9 ps | gather-place-3 |
| placed worst setup slack, top | same | +3.5 ps | top-place-4 |
| top aspect ratio | near 1.7:1 | 441.61 x 260.01 um, 1.70:1 | top-place-4 |
| plain channels | at most 12 um | 10 um | top-place-4 |
| SLVT share | at most 28% | 0% (synthesis offers LVT and RVT only) | every level |
| four-state run after reset | no unknown control output | 5 of 3,590 checks fail (AXI4-Lite outputs at the first axil_clk edge) | `make fourstate` |
| clock insertion and skew | 595 ps (714 ps divided), 100 ps | not run | |
| static IR drop | 3% (2.0% top, 1.0% per partition) | not run | |
| routing, DRC, LVS | clean | not run; a trial global route of the top did not converge | top-place-2 |

Cell counts are far over the requirements' estimates because the design is register-bound and every
flip-flop maps to a QN-only cell and an inverter: the kit's only scan-capable flip-flops have QN alone. The
specification gives the measured sizes and the reason.

## What is closed and what is open

Closed: the specification and interface documents, the design review table (R1 to R14), the RTL at full
size, the reference model and the twelve-run self-checking testbench (all runs pass, every drawn mutant is
caught), the SRAM abstract generator and its QA, constraints for both modes at every level, synthesis and
placement of every level within the placement timing target, and the landing gates in CI.

Open, each listed in `signoff/pending` or `tb/pending` where the sign-off command judges it:

- the top's size check (55,894 logic cells against 48,000);
- the four-state run: the AXI4-Lite outputs are unknown at the first axil_clk edge after a joint reset;
- routing congestion at the top: global placement ends with 22% of its tiles overflowed;
- scan insertion and the scan shift simulation;
- clock trees, routing, GDS, hand-off views of the top, parasitic timing, IR drop, DRC and LVS;
- the four-state simulation and flat timing across the hierarchy;
- coverage, which joins CI at RTL freeze;
- the ECO revision.

## Building

The flow needs the tools installed on this machine: `signoff` (the project's sign-off command), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator and KLayout, and the ASAP7 kit.

| command | what it does |
|---|---|
| `make test` | the testbench's twelve runs through `signoff run signoff/frx_top.toml --only lock,design,bench` |
| `make mutants` | the same with the mutant runs |
| `make views` | the `ram_1r1w_128x64` LEF and Liberty, generated into build/views |
| `make check-views` | the views' QA, and its rejection of a damaged copy |
| `make place-frx_context` | synthesis, floorplan, macros, pins, power grid, global and detailed placement of a level; also `frx_gather`, `frx_top` |
| `make abstract-frx_context` | a placed partition's LEF and Liberty per corner, for the top |
| `make check-floorplan` | placed levels against the floorplan and scan targets |
| `make fourstate` | the four-state simulation of the synthesized netlists in Icarus |
| `make ci` | what CI runs on every landing (`.ci/run`) |

The test command is `make ci`. The sign-off command `signoff` is a tool this project needs: only its
SIGNOFF PASS at every level signs the design off. Each stage saves a database under build/ and reruns only when the content
of its inputs changes. build/ may be a link to a folder outside the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/ (package, wrappers), top/, context/, gather/ |
| macros/ | the SRAM's behavioural model and the generator of its abstract views |
| tb/ | reference model and testbench |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the placement stages, per level and shared |
| designs/, signoff/ | sign-off configurations; the `*.limits.toml` files are the specification's and locked |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the runs table and a record of each run that decided something |
| scripts/, tests/ | the project's own checks and their bad-input cases |
