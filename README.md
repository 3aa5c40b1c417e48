# Visaginas-FRX

Visaginas-FRX is the fragment reassembly crossbar of a 400G DPU. It takes up to eight 96-bit IP fragment
descriptors per cycle from the parser, finds each datagram's context, pulls the fragment payload into its own
page SRAM and, once every byte of a datagram has arrived, streams the datagram to the DMA block and posts a
completion. It is built in ASAP7 at 1.125 GHz (888.89 ps at SS, 0.63 V, 100 C) as a top level `frx_top`
with four context partitions `frx_context` (256 contexts each, four SRAMs) and one gather partition
`frx_gather` (16 KB of page SRAM in sixteen macros).

![placed top level: the four context partitions along the north, the gather along the south, the top's own logic in the west, middle and east bands](runs/top-place-6.png)

The block is **not signed off**. The RTL, the testbench, scan and placement of every level are in place.
The context partition has been taken through its clock tree and global route, and its first detailed
route, stopped in its fourth pass, still had 995 violations after three. The gather has been taken
through its clock tree and a global route that did not converge; a second run on a wider west gap
reached 129 tracks of overflow before the router stopped on an internal error. The top has been placed
and globally routed on the placed partitions' views. The full sign-off runs, the top's clock tree and
routing, and the flat checks on routed data are still to come.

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
| context partition cells | 18,000 (estimate) | 29,540 synthesized, 29,175 placed with scan | context-place-5 |
| gather partition cells | 20,000 (estimate) | 45,787 synthesized, 45,686 placed with scan | gather-place-4 |
| top cells of its own | 16,000 (estimate); sign-off bar 48,000 logic cells | 55,894 logic cells (open) | top-place-1 |
| context start utilization | 54% | 53.8% | context-place-5 |
| gather start utilization | 47% | 47.0% | gather-place-4 |
| context clock insertion and skew | 250 to 300 ps inside, 100 ps die-wide | 261 to 291 ps, 30 ps | context-route-1 (global route) |
| gather clock insertion and skew | same | 302 to 451 ps by register group (open) | gather-route-1 (clock tree) |
| context slack after global route | 0 | setup -2.6 ps, hold +2.2 ps, 2 overflowed gcells | context-route-1 |
| SLVT share | at most 28% | 0% at every level | `make vt-share STAGE=place` |
| top aspect ratio | near 1.7:1 | 452.90 x 266.49 um, 1.70:1 | top-place-6 (top-grt-3) |
| plain channels | at most 12 um | 10 um | top-place-6 |
| static IR drop | 3% (2.0% top, 1.0% per partition) | not run | |
| routing, DRC, LVS | clean | top global route 4,498 tracks over, gather 594, context 2 gcells; no level through detailed route | top-grt-3, gather-route-1, context-route-1 |

Cell counts are far over the requirements' estimates because the design is register-bound and every
flip-flop maps to a QN-only cell and an inverter: the kit's only scan-capable flip-flops have QN alone. The
specification gives the measured sizes and the reason.

## What is closed and what is open

Closed: the specification and interface documents, the design review table (R1 to R19), the RTL at full
size, the reference model and the self-checking testbench (twelve runs, all passing, with directed cases for
every design review finding), coverage in CI, the four-state run, scan insertion and the shift simulation,
the SRAM abstract generator and its QA, constraints for both modes at every level, synthesis and placement
of every level, and the landing gates in CI.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- the top's size check (55,894 logic cells against 48,000);
- the gather's clock tree, whose register groups arrive between 302 and 451 ps, beyond the 100-ps skew
  budget;
- routing congestion: the gather's west end, and at the top the crossbar's lanes west of ``u_context_0``
  and nets that the router takes across the gather, where it finds no vertical capacity;
- the context's detailed route, whose violations are mostly end-of-line keep-outs on M2 and spacing on M3;
- detailed routing, GDS and the routed views of the gather, and clock tree and routing of the top;
- the full `signoff run` of every level in both modes, IR drop, DRC and LVS, and the flat clock and timing
  checks on routed data;
- the RTL freeze, which waits for these runs;
- the ECO revision.

## Building

The flow needs the tools installed on this machine: `signoff` (the project's sign-off command), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and
the ASAP7 kit.

| command | what it does |
|---|---|
| `make test` | the testbench's twelve runs through `signoff run signoff/frx_top.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same with the mutant runs, or with coverage |
| `make views` | the `ram_1r1w_128x64` LEF and Liberty, generated into build/views |
| `make check-views` | the views' QA, and its rejection of a damaged copy |
| `make place-frx_context` | synthesis, floorplan with scan flops, macros, pins, power grid, global placement with the chains stitched, detailed placement; also `frx_gather`, `frx_top` |
| `make final-frx_context` | clock tree, global and detailed routing, fill, netlist, SPEF and GDS of a level |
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
