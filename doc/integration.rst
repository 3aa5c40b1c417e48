Visaginas-FRX integration notes
===============================

Visaginas-FRX is placed once in the DPU, between the parser on its west side and the DMA block on
its east side. The block is delivered hardened, with its four context partitions and its gather
partition inside. Its behaviour at the ports is given in the Visaginas-FRX interface
specification, and its floorplan and clocking in the Visaginas-FRX specification.

Hand-off views
--------------

The views are built per level from the repository. Today ``make abstract-frx_context`` and
``make abstract-frx_gather`` write each partition's LEF and its Liberty views at the slow, fast and
typical corners from the placed database, and the top is placed on them. The synthesized netlist
of each level and the constraints by mode (``func``, ``shift``) exist as well. GDS, SPEF, routed
netlists and the top's own LEF and Liberty views come with routing, which has not been run yet.
The DPU top needs the views of ``frx_top``, and the partition views are delivered for hierarchical
timing and for debug.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 24 16 16

   * - Level
     - LEF
     - Liberty
     - Netlist
     - SDC
     - GDS, SPEF
   * - ``frx_top``
     - after routing
     - after routing
     - synthesized, routed after routing
     - ``func``, ``shift``
     - after routing
   * - ``frx_context``
     - abstract, placed
     - SS, FF, typical
     - synthesized, routed after routing
     - ``func``, ``shift``
     - after routing
   * - ``frx_gather``
     - abstract, placed
     - SS, FF, typical
     - synthesized, routed after routing
     - ``func``, ``shift``
     - after routing

The 32 SRAMs are the abstract ``ram_1r1w_128x64``, which has a LEF and a typical Liberty view but
no GDS. The block's GDS therefore leaves the macro sites empty, and the macros are black boxes in
its DRC and LVS. Timing, power and IR-drop figures that rest on the macro are estimates, with the
macro derated by 10%.

Outline and pins
----------------

The die is 441.61 x 260.01 um (1.70:1), as derived in the Visaginas-FRX specification, section
Floorplan. Its placement is still being closed. The block routes on M1 to M7 and leaves M8 and M9
to its power mesh.

=====================================  ======  ==============  ==============  ===============
Interface                              Edge    Clock           Budget          Inside
=====================================  ======  ==============  ==============  ===============
``desc_``, ``pay_``, ``pull_``         west    ``clk``         355 ps          507 ps
``egr_``, ``cpl_``                     east    ``clk``         445 ps          417 ps
``s_axil_``                            south   ``axil_clk``    890 ps          861 ps
``clk``, ``rst_n``, ``axil_clk_out``   south
``s_axil_aresetn``                     south
``scan_``, ``test_mode``               south   ``clk``         30% of 10 ns
=====================================  ======  ==============  ==============  ===============

Each budget is the input and output delay outside the block, counted from the mean clock arrival
at the port registers, with a minimum of 0. The time inside the block is the period less the
budget and the 27-ps setup uncertainty. Every port is registered next to its pin, driven by a
``BUFx2`` and loaded with 5 fF in the block's constraints.

Clocks
------

``clk`` enters on the south edge. The block divides it by two with a clock gate to make
``axil_clk`` for its AXI4-Lite block and forwards that clock on ``axil_clk_out``. The DPU's
AXI4-Lite master must be clocked by ``axil_clk_out``, and its ports are timed against it. The two
clocks are synchronous.

The clock insertion delay is at most 595 ps to every flop and SRAM clock pin (714 ps through the
divider), with skew within 100 ps, to match the parser and DMA blocks on the DPU spine. In shift
mode ``clk`` is the 100 MHz scan clock and the divider passes it unchanged.

Resets
------

``rst_n`` resets the core and ``s_axil_aresetn`` the AXI4-Lite block. Both are active low and
asynchronous at the pin, and each is synchronized inside. A core reset alone drops every open
datagram, every queued pull and any egress packet in progress, which is cut short without
``egr_tlast``. The parser's pull engine and the DMA's egress port must therefore be reset with
``rst_n``. The AXI4-Lite master must be reset with ``s_axil_aresetn``. ``axil_clk_out`` runs
whenever ``clk`` runs, through either reset and through both together.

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

Scan
----

Scan is full, and every flop except the two stages of each reset synchronizer is on a chain of at
most 1,000 flops. Chains stay within one level, and each level's chains run on their own bits of
``scan_in`` and ``scan_out``. In shift, ``test_mode`` and ``scan_en`` are held at 1.

=============================  ======  ==========================
Level                          Chains  ``scan_in``, ``scan_out``
=============================  ======  ==========================
``frx_top``                    24      [23:0]
``u_context_0``                8       [31:24]
``u_context_1``                8       [39:32]
``u_context_2``                8       [47:40]
``u_context_3``                8       [55:48]
``u_gather``                   10      [65:56]
All                            66      [65:0]
=============================  ======  ==========================

Power
-----

The supplies are VDD and VSS. The top's mesh is on M8 and M9 and is fed from bumps on a 40-um
pitch, about 40 positions over the die. The static IR-drop limit of 3% is shared as 2.0% for the
top and 1.0% for each partition, because the drops of the levels add. Each SRAM is taken as
2.5 mW.

Sign-off status
---------------

Sign-off results of each level are recorded under ``runs/`` and summarized in the README, with
any target not yet met.
