Visaginas-FRX integration notes
===============================

Visaginas-FRX is placed once in the DPU, between the parser on its west side and the DMA block on its
east side. It is delivered as a hardened top level, ``frx_top``, which holds four context partitions
(``u_context_0`` to ``u_context_3``, module ``frx_context``) and one gather partition (``u_gather``,
module ``frx_gather``). Its behaviour at the ports is given in the Visaginas-FRX interface
specification, its floorplan and clocking in the Visaginas-FRX specification, and the next stepping in
the Visaginas-FRX ECO revision.

Every figure below names the run whose database gave it. The records are kept under ``runs/``. The
base revision's views come from the databases of context-eco-1, gather-eco-1 and top-route-4, and the
ECO revision's from the ECO stage on context-eco-1's database. The block is not signed off, and the
README lists what is still open.

Outlines and layers
-------------------

===============  ===================  ==============  ==============  ===================
Level            Outline (um)         Signal layers   Supply pins     Run
===============  ===================  ==============  ==============  ===================
``frx_top``      452.30 x 266.49      M1 to M7        M9              top-route-4
``frx_context``  79.38 x 140.40       M1 to M5        M5              context-eco-1
``frx_gather``   347.54 x 74.79       M1 to M6        M6              gather-eco-1
===============  ===================  ==============  ==============  ===================

The die is 1.70:1. The context partitions sit in a row along the north edge, ``u_context_0`` at the
west end, with their lower left corners at x = 75.168, 164.592, 253.968 and 343.344 um and y = 123.840
um. The gather sits along the south edge at (75.168, 2.304) um. The top routes over the context
partitions on M6 and M7, and M8 and M9 carry its power mesh. The top's LEF blocks M1 to M9 whole, so
the DPU routes nothing over the block.

The 32 SRAMs are the abstract ``ram_1r1w_128x64``, which has a LEF and a typical Liberty view but no
layout. The GDS of every level leaves the macro sites empty, and the macros are black boxes in DRC and
LVS. Every timing, power and IR figure that rests on the macro is an estimate, with the macro derated
by 10%.

Pins
----

The tables give each level's signal pins by edge and layer, read from the DEF of the run's final
database. Spans are along the edge, from the level's own origin. Where a group lies on two layers,
the pins alternate between them, and the count is that of the first layer plus the second.

``frx_top`` (top-route-4):

=======  ==========  =============================================  ============  =================
Edge     Layer       Ports                                          Pins          Span (um)
=======  ==========  =============================================  ============  =================
west     M4 and M6   ``desc_valid``, ``desc_ready``, ``desc_data``  462 + 322     y 84.9 to 261.1
west     M4 and M6   ``pull_valid``, ``pull_ready``, ``pull_data``  261 + 235     y 83.4 to 254.6
west     M4 and M6   ``pay_*``                                      395 + 210     y 5.4 to 93.8
east     M4 and M6   ``egr_*``                                      394 + 195     y 5.3 to 91.1
east     M4 and M6   ``cpl_*``                                      389 + 131     y 105.9 to 163.0
south    M5          ``s_axil_*``, ``axil_clk_out``                 100           x 4.5 to 40.7
south    M5          ``scan_en``, ``test_mode``, ``rst_n``          3             x 45.3 to 65.4
south    M5          ``scan_in``, ``scan_out`` bits [18:0],         90            x 45.3 to 65.6
                     [39:24] and [65:56]
south    M5          ``scan_in``, ``scan_out`` bits [23:19] and     42            x 425.2 to 427.2
                     [55:40]
south    M7          ``clk``, from y 0 to 77.126                    1             x 248.912
=======  ==========  =============================================  ============  =================

The descriptor and pull lanes share the upper part of the west edge and are interleaved in the order
that placement gave them. The five easternmost top chains and the chains of ``u_context_2`` and
``u_context_3`` have their ports under the east band, and every other south pin lies under the west
band.

``frx_context`` (context-eco-1), every signal pin on M5 at the south edge:

================  ==============================================  =========  ===============
Group             Ports                                           Pins       Span (um)
================  ==============================================  =========  ===============
requests          ``req_valid``, ``req_data``, ``req_credit``     220        x 1.6 to 74.9
pull returns      ``pull_ret_valid``, ``pull_ret_data``           116        x 11.6 to 62.2
reset and scan    ``rst_n``, ``scan_en``, ``scan_in``,            18         x 23.8 to 24.6
                  ``scan_out``
settings          ``cfg_timeout``, ``time_tick``                  17         x 24.9 to 32.5
completions       ``cpl_valid``, ``cpl_data``, ``cpl_credit``,    134        x 30.3 to 39.7
                  ``pages_used``
clock             ``clk``                                         1          x 39.708
gather lanes      ``egr_req_*``, ``egr_done_*``, ``landed_*``,    85         x 39.8 to 54.4
                  ``page_clear``, ``page_drained``
================  ==============================================  =========  ===============

``frx_gather`` (gather-eco-1):

=======  ==========  ==============================================  ===========  =================
Edge     Layer       Ports                                           Pins         Span (um)
=======  ==========  ==============================================  ===========  =================
west     M4 and M6   ``in_*``, payload from the top's west band      396 + 208    y 13.2 to 73.3
east     M4 and M6   ``out_*``, egress to the top's east band        373 + 216    y 2.6 to 72.3
north    M5          ``egr_req_*``, ``egr_done_*``, ``landed_*``,    340          x 51.5 to 323.7
                     ``page_clear``, ``page_drained``, four lanes
north    M5          ``rst_n``, ``scan_en``, ``scan_in``,            22           x 33.7 to 34.7
                     ``scan_out``
north    M5          ``clk``                                         1            x 173.772
=======  ==========  ==============================================  ===========  =================

Each of the gather's four north lanes lies directly below the gather-facing pins of its context
partition, so the top joins the two with straight M5 wires.

Clocks
------

``clk`` is the core clock, 888.89 ps in ``func`` and 10 ns in ``shift``. The block divides it by two
with a clock gate to make ``axil_clk`` for its AXI4-Lite block and forwards that clock on
``axil_clk_out``. The DPU's AXI4-Lite master must be clocked by ``axil_clk_out``, and its ports are
timed against it. In ``func`` the gate passes one core pulse in two, so ``axil_clk_out`` is high for
444.4 ps and low for 1,333.3 ps. The two clocks are synchronous. In ``shift`` the divider passes
``clk`` unchanged.

The top's clock pin faces the gather's own clock pin on M7 and is drawn as the clock trunk, a strip
of M7 on that track (x = 248.912 um) from the die's south edge across the gather to y = 77.13 um,
just past the gather's north edge at 77.09 um, so that no other net and no step of the clock net lies
over the gather. The top's clock net joins the strip at its north end, and the top's LEF gives the
whole strip as the pin. The tree stage draws the strip
from flow commit db01d1a on, and top-route-4 is the first routed top with it. In top-route-3 the pin
was 0.2 um long, and the clock net routed over the gather from it shorted to the gather's supply
pins.

The chip's clock must connect at the south end of the strip, at the die edge. The strip is a pin
shape and not a wire, so its resistance and capacitance are in neither the top's SPEF nor its Liberty
model, and the chip's clock route must carry them: about 0.97 kohm and 11 fF for 77 um by the
platform's M7 estimate (12.5 ohm and 0.147 fF per um).

The specification's insertion delay is at most 595 ps to every flop and SRAM clock pin (714 ps through
the divider), with skew within 100 ps, to match the parser and DMA blocks on the DPU spine. The top
feeds each partition's clock pin early by the partition's own latency, which the tree stage takes from
its setting ``partition_clock_latency``: 246 ps for a context partition and 332 ps for the gather, the
middle of each partition's register arrivals at SS in the final reports of context-route-4 (228.7 to
262.4 ps) and gather-route-5 (297.8 to 367.1 ps). The hand-off
Liberty models give the clock-tree paths from the pin with no drive, rise edge, in ps:

================  =============  =============  =============  ===================
Level             SS min, max    TT min, max    FF min, max    Run
================  =============  =============  =============  ===================
``frx_context``   188.8, 234.2   140.7, 174.4   113.7, 140.7   context-eco-1
``frx_gather``    276.9, 376.7   204.5, 287.8   163.6, 237.1   gather-eco-1
``frx_top``       116.7, 671.5   83.2, 529.3    64.5, 449.3    top-route-4
================  =============  =============  =============  ===================

The top's minimum is its partition clock pins and its maximum its own latest registers. Measured flat
at SS in top-route-4, every partition register arrives within 595 ps, but the top's own registers
arrive at 450.5 to 685.9 ps, and the die-wide skew is 256.6 ps (``make clock-report``), which is still
open.

Port timing
-----------

Every port of ``frx_top`` is registered next to its pin. Each budget below is the input and output
delay outside the block, counted from the clock arrival at the register that is nearest the mean
arrival of the port registers, with a minimum of 0. The time inside is the period less the budget and
the 27-ps setup uncertainty. The budgets are the specification's and stand in the top's sign-off limits
and ``constraints/frx_top_func.sdc``.

=======================================  ======  ==================  ==========  ==========  ========
Ports                                    Edge    Clock               Budget      Inside      Mode
=======================================  ======  ==================  ==========  ==========  ========
``desc_*``, ``pay_*``, ``pull_*``        west    ``clk``             355 ps      507 ps      func
``egr_*``, ``cpl_*``                     east    ``clk``             445 ps      417 ps      func
``s_axil_*``                             south   ``axil_clk``        890 ps      861 ps      func
``scan_*``, ``test_mode``                south   ``clk``             267 ps      595 ps      func
every port but the clock and resets      all     ``clk``             3,000 ps    6,973 ps    shift
=======================================  ======  ==================  ==========  ==========  ========

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and in ``shift`` both at 1.
``rst_n`` and ``s_axil_aresetn`` are asynchronous at the pins and reach only the reset synchronizers.
Their wires are bounded to 888.89 ps without clock latency and have no hold check. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF in the constraints. Setup is
closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 8 ps of hold uncertainty and
5% on-chip variation on cells and wires.

The hand-off constraints name the reference register of each clock as a pin (see Hand-off views).
For the base revision these are:

===============  =======  ==============  ==================================================  ===============
Level            Mode     Clock           Reference register                                  Run
===============  =======  ==============  ==================================================  ===============
``frx_top``      func     ``clk``         ``g_lane[1].u_lane.skid_desc[72]$_DFF_P_``          top-route-4
``frx_top``      func     ``axil_clk``    ``u_axil.prescale[1]$_SDFFE_PN1P_``                 top-route-4
``frx_top``      shift    ``clk``         ``u_payload_port.in_data[184]$_DFF_P_``             top-route-4
``frx_context``  func     ``clk``         ``g_completion[0].u_queue/g_entry[1].value[94]``    context-eco-1
``frx_context``  shift    ``clk``         ``g_subbank[1].u_pipeline/s2_open_target[9]``       context-eco-1
``frx_gather``   func     ``clk``         ``gen_column[2].u_column/write_data[38]``           gather-eco-1
``frx_gather``   shift    ``clk``         ``u_ingress/landed_data[21]``                       gather-eco-1
===============  =======  ==============  ==================================================  ===============

The partitions' flop names end in ``$_DFF_P_`` or ``$_DFFE_PP_``, left out above.

Power
-----

The supplies are VDD and VSS, 0.63 V at SS. The top's mesh is on M8 and M9, and its supply pins are
its M9 straps, 1.6 um wide at a 40-um pitch for each rail over the full height of the die (11 VDD, 11
VSS and one shorter VSS strap at the east band). The bumps feed each rail where its own M9 and M8
straps cross, on a 40-um lattice per rail (VDD at x and y = 32.16 + 40k um, VSS at 12.16 + 40k um).
The sign-off's feed points are the top's ``power.sources``: 50 points on VDD and 59 on VSS, all on M9.
Lattice points that have no strap crossing of their rail carry no bump.

The partitions bring their grids up to their supply pins, where the top's straps reach them through
M6 and M7: the context partition on nine M5 straps per rail at a 10.8-um pitch over its full height,
and the gather on fifteen M6 straps per rail at a 5.4-um pitch over its full width.

The static IR-drop limit of 3% of 0.63 V is shared between the levels, because their drops add.
Each SRAM is taken as 2.5 mW.

===============  ============  ==========  ===============================  ===================
Level            Share         Limit       Measured, VDD and VSS            Run
===============  ============  ==========  ===============================  ===================
``frx_top``      2.0%          12.6 mV     4.0%, 5.9% at its own cells      top-route-4
``frx_context``  1.0%          6.3 mV      0.68%, 0.68%                     context-eco-1
``frx_gather``   1.0%          6.3 mV      1.36%, 1.40% (open)              gather-eco-1
===============  ============  ==========  ===============================  ===================

The sign-off's figure for the top (86.4% on VDD and 58.3% on VSS in top-route-3 and top-route-4)
counts each partition with the power of its own run and reports it at one node at the partition's
centre, where the gather's 110.5 mW reads 605 mV. The top's own cells read at most 4.0% on VDD and
5.9% on VSS in the same solution (top-route-4), which is still open.

Scan and test
-------------

Scan is full. Every flop except the two stages of each reset synchronizer is on a chain, and chains
stay within one level. The kit's scan flop has a QN output alone, so the data inverts at every flop of
a chain. In shift, ``test_mode`` and ``scan_en`` are held at 1, and ``clk`` is the 100 MHz scan
clock. ``scan_en`` selects the chains and opens every clock gate. ``test_mode`` opens the divider's
clock gate, so the AXI4-Lite registers shift on ``clk``. In functional operation both are held at 0.

==================  ======  ====================  ========  =====================  ==============
Level               Chains  Length (flops)        Flops     ``scan_in``,           Run
                                                            ``scan_out``
==================  ======  ====================  ========  =====================  ==============
``frx_top``         24      883 or 884            21,211    [23:0]                 top-route-4
``u_context_0``     8       seven of 757, one     6,055     [31:24]                context-eco-1
                            of 756
``u_context_1``     8       as ``u_context_0``    6,055     [39:32]                context-eco-1
``u_context_2``     8       as ``u_context_0``    6,055     [47:40]                context-eco-1
``u_context_3``     8       as ``u_context_0``    6,055     [55:48]                context-eco-1
``u_gather``        10      eight of 714, two     7,138     [65:56]                gather-eco-1
                            of 713
All                 66                            52,569    [65:0]
==================  ======  ====================  ========  =====================  ==============

The lengths are those of each level's chain listing, which ``make scan-shift-LEVEL`` shifts through on
the routed database. The listing of a partition is its placement's (context-place-7, gather-place-6),
kept through the routed stages, and the top's is that of its tree stage, which orders each chain along
the clock leaves. Every chain is at most 1,000 flops, and each level's chains shift clean.

Resets
------

``rst_n`` resets the core and ``s_axil_aresetn`` the AXI4-Lite block. Both are active low and
asynchronous at the pin, and each is synchronized to ``clk`` inside. No port accepts a transfer while
the logic behind it is in reset. The Visaginas-FRX interface specification, section Resets, gives the
cycle rules.

=========================  =================================================================
Reset                      What it does alone
=========================  =================================================================
``rst_n``                  Every core register returns to reset. Open datagrams and queued
                           pulls, egress requests and completions are dropped, and a partly
                           sent egress packet is cut short without ``egr_tlast``. The core
                           ports drop their valid and ready outputs from the third ``clk``
                           edge after the pin falls. AXI4-Lite accesses complete normally,
                           CONTROL, TIMEOUT and PRESCALE keep their values, and the counters
                           and OCCUPANCY read zero. Each sub-bank then writes its 128 entries
                           FREE, and the latency figures hold from 140 core cycles after the
                           pin rises.
``s_axil_aresetn``         CONTROL, TIMEOUT and PRESCALE return to their reset values, and the
                           core keeps running with them (enable 1, TIMEOUT 0x100, PRESCALE
                           0xFF). The AXI4-Lite ready and valid outputs drop from the second
                           ``axil_clk`` edge after the pin falls, or from the third when the
                           first ``clk`` edge after the fall is also an ``axil_clk`` edge. An
                           access in flight is dropped, and the counters keep counting.
=========================  =================================================================

``axil_clk_out`` runs whenever ``clk`` runs, through either reset and both together. The parser's pull
engine and the DMA's egress port must be reset with ``rst_n``, because a core reset drops the pulls
and the egress packet that they belong to. The AXI4-Lite master must be reset with
``s_axil_aresetn``.

Duties of the neighbours
------------------------

The parser:

* frees the handle of a pull with ``discard`` = 1 and sends no payload for it,
* returns exactly one payload packet for every other pull of non-zero length, with ``pay_tuser``
  copied from the pull, and never interleaves packets,
* may return payload in any order and at any delay, but must return all of it, including payload
  of datagrams that were aborted.

The DMA block:

* matches an egress packet and its completion by partition and tag, since either can arrive
  first,
* discards an egress packet whose completion has status OVERLAP,
* accepts completions on four independent lanes, in any order.

Revisions
---------

The base revision and the ECO revision differ in one rule of the context partition. A descriptor
that misses on an OPEN occupant older than TIMEOUT reclaims the entry. The occupant is aborted with a
RECLAIMED completion (status 8, ``aborted`` = 1) and its pages are released. The Visaginas-FRX ECO
revision, section Differences between the revisions, lists every case, among them the page offer of
sub-bank 0 and the completion order within a sub-bank. The ports, formats, registers and counters are
unchanged, and ID reads the same in both revisions.

For the DPU, the ECO revision changes two things at the ports. The DMA block must accept status 8.
It must also pair an egress packet with the next completion of its partition and tag whose status is
OK or OVERLAP with ``aborted`` = 0, in the order of the completions of that sub-bank, because a
RECLAIMED completion and a MISS_OCCUPIED completion can carry the tag of the new datagram (the
Visaginas-FRX ECO revision, section RECLAIMED completion).

The ECO is a script on the routed context partition, and its floorplan, pins, grid and clock tree stay
as they are. The top's routed database therefore serves both revisions, and ``make handoff-eco``
checks that the ECO revision's context abstract is the base's byte for byte. The top's stream and its
timing model take the ECO context.

======================================  ===================================================
View                                    ECO revision against the base
======================================  ===================================================
``frx_context``, every view             from the ECO revision's database
``frx_top`` GDS and Liberty             written again with the ECO revision's context
``frx_top`` LEF, netlist, SPEF, SDC     the base's
``frx_gather``, every view              the base's
======================================  ===================================================

Hand-off views
--------------

``make handoff`` writes both revisions' views to ``build/handoff/base/LEVEL/`` and
``build/handoff/eco/LEVEL/``, with a ``manifest.txt`` for each revision that lists every file with its
size and MD5 sum. ``make handoff-base`` and ``make handoff-eco`` write one revision, and
``make handoff-base-frx_top`` one level. The logs of each session are under ``build/handoff/logs/``.

The views are written from the routed databases as they stand (``build/LEVEL/final.*``, and
``build/frx_context_eco/`` and ``build/frx_top_eco/final.gds`` for the ECO revision). A database that
is missing is built through the flow first, and ``HANDOFF_SOURCES=flow`` brings every one up to date
before it is read. Each view is written again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - How it is made
   * - ``LEVEL.gds``
     - the level's stream, the partitions' streams merged into the top's, SRAM sites empty
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database, every layer that the
       level routes on blocked whole
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, one session a corner, on the routed database with its
       SPEF and the ``func`` constraints without ``set_driving_cell``, the top's on its partitions'
       hand-off models of the same revision
   * - ``LEVEL.v``
     - the routed netlist, without fill and tap cells
   * - ``LEVEL.spef``
     - the level's one extraction with the platform's rules
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, self-contained

The platform has one extraction rule set (``rcx_patterns.rules``), with no corner-specific rules, so
each level has one SPEF, written once by the flow's final stage, and the same file serves the SS, TT
and FF corners.

The committed constraints source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) and
take the port delays from ``at_mean_arrival``, which picks the register nearest the mean clock arrival
on the database being timed. The DPU does not have those procedures, so the hand-off constraints must
stand alone. ``flow/scripts/handoff_sdc.tcl`` reads the committed constraints command by command on
the routed database and its SPEF at the three corners, as ``read_sdc`` does, and writes each
``at_mean_arrival`` out as the words it gave (``-clock`` with a ``-reference_pin``). It refuses any
other use of those procedures and any other sourced file. ``flow/scripts/handoff_sdc_check.tcl`` then
reads the copy on the hand-off netlist without them and must find, line for line, the constraints that
the writing session held. ``make check-handoff-sdc-bad`` shows both scripts turning down bad inputs.
The constraints are in OpenSTA's Tcl (the top's constraints use ``get_fanin`` to find the divider's
clock gate).

The top's Liberty model has no arcs on the AXI4-Lite ports. They are timed against ``axil_clk``,
which is generated inside the block, and the timing model relates only to the clock ports, so
``axil_clk_out`` appears as an output related to itself. Nor does the model carry the ports that the
constraints hold constant (``scan_en``, ``test_mode``, the partition field of each pull lane) or the
unread AXI4-Lite write bits. The AXI4-Lite interface must therefore be timed on the netlist, SPEF
and constraints. Every model is of the ``func`` mode.

The base revision was written on the databases of context-eco-1, gather-eco-1 and top-route-4 by
``make -j2 THREADS=1 handoff-base`` from an empty folder in 747 s, with at most 4.1 GB in one
session. A second run with nothing changed wrote nothing. The partition LEF and Liberty views are
byte for byte those that the top was routed and timed on, and every hand-off constraint file passed
its check.

===============  ============  ============  ==============  ===========  ============  ============
Level            GDS           LEF           Liberty, SS     Netlist      SPEF          SDC, func
===============  ============  ============  ==============  ===========  ============  ============
``frx_top``      386.2 MB      503.8 kB      2.65 MB         15.8 MB      209.8 MB      4.8 kB
``frx_context``  56.1 MB       91.4 kB       0.49 MB         7.2 MB       56.1 MB       3.8 kB
``frx_gather``   112.7 MB      243.1 kB      1.25 MB         10.8 MB      112.4 MB      3.5 kB
===============  ============  ============  ==============  ===========  ============  ============

The ECO revision has not been written yet, because the ECO stage has not yet produced the ECO
context's routed database.

Sign-off status
---------------

The context partition signs off (context-eco-1). The gather passes every check but IR drop
(gather-eco-1). The top's last sign-off (top-route-4) passes routing and DRC and is open on slack,
slew, clock insertion and skew and IR drop. The README lists every open item with its figure.
