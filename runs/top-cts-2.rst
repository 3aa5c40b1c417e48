top-cts-2: the top's tree built through its clock gates, with padded groups and fed partition pins
===================================================================================================

The tree stage ran on the placed database of top-place-8 (routed views of context-route-2 and
gather-route-2). Trials first ran the builder alone on a copy of that database, with the partition pins
off the net, at the slow corner only, and grouped the registers' arrivals by the clock gate above them:

.. code-block:: text

   builder options                                   free registers   gated registers (group means)
   stock (gates on a tree of their own)              740 ps           777 to 818 ps, divider 1,654 ps
   -no_insertion_delay                               611 ps           711 to 784 ps
   stock, -repair_clock_nets                         698 ps           582 to 680 ps, divider 1,349 ps
   -no_insertion_delay -repair_clock_nets            491 ps           557 to 663 ps
   same, 30 sinks a leaf, 60 um, 150 um apart        424 ps           557 to 594 ps (max 694 ps)
   same, x3 clock gates                              424 ps           552 to 588 ps (max 662 ps)

Without ``-repair_clock_nets`` the clock port drove the 47 fF wire to the root alone, with 367 ps of
slew and 215 ps of delay. With the gates on a tree of their own, the builder delayed every register to
its slowest gate. Built in one piece through the gates, the gated registers come about 145 ps after
the free ones, the cost of the gate and its subtree. The gates are RTL instances (``frx_clock_gate``),
333 of them, and most of the top's 21,215 registers sit behind them.

The stage now builds that tree and then pads early groups and feeds the partition pins (see the
specification's clock tree section). The runs on the way there:

- A first version moved sinks farther than 25 um from their leaf to the nearest leaf of their tree. At
  the top that gave 187 leaves of their own, stretched the nets ahead of them and put the gated
  registers at 709 ps; the reach at the top is now 60 um. The same step also moved a leaf buffer of the
  builder, whose input sat on an H-tree net, onto its own output: the egress's clock gates lost their
  clock at the top, and one context leaf was cut off the same way. Leaves that drive buffers are now
  left alone, and the stage stops if a buffer drives its own input.
- The first partition feeds started 50 um from the root and hung five wires on the root's own net,
  which put 125 ps on every register. They now start at the root.
- The partition pins were counted as free registers and padded with them, to 555 to 578 ps, where
  they needed about 330 (contexts) and 245 ps (gather). They are left out of the groups now.
- With both corners loaded, ``axil_clk`` took the fast corner's latency in the slow corner's hold
  check: the scan hop from ``u_axil.timeout[9]`` to ``u_counters/prescale[11]`` read -246.9 ps, and
  hold repair resized 15,572 cells without mending it. Hold between ``clk`` and ``axil_clk`` is
  left to sign-off, one corner at a time, in the repair sessions.
- The top's functional constraints give the AXI4-Lite ports delays against a reference pin, which a
  later read of the shift constraints cannot replace (an error of the sign-off SDC helper). Shift hold
  at the top is left to the functional hold checks on the chain hops.

The last run (flow of commit f355720, 5 threads, CORNERS slow and fast):

.. code-block:: text

   gates hooked one level up: 8; gated registers 585.3 ps on average
   gated registers 585.3 ps on average, free registers 441.7 ps
   u_reset.u_divider.u_gate.u_icg: axil_clk registers 2.3 ps early
   register groups padded: 231; registers 584.3 ps on average
   u_context_0: pin at 332.3 ps, registers near 582.3 ps against 584.3 ps
   u_context_1: pin at 330.2 ps, registers near 580.2 ps against 584.3 ps
   u_context_2: pin at 328.8 ps, registers near 578.8 ps against 584.3 ps
   u_context_3: pin at 350.5 ps, registers near 600.5 ps against 584.3 ps
   u_gather: pin at 256.6 ps, registers near 596.6 ps against 584.3 ps

   4_cts   cells 84,063 (3,105 clock buffers, 15,569 hold buffers), 71.9% with the partitions
           setup -108.0 ps (6 endpoints, TNS -427.6 ps), hold -57.0 ps (TNS -39,918.8 ps)
           slow insertion to the top's registers up to 595.2 ps; partition pins 244 to 332 ps

The registers arrive at 584 ps on average, so the partitions' own trees (up to 379 ps in the gather)
take the die-wide insertion past the specification's 595 ps: the target is missed by this tree.

Setup misses are clock-gate enables. ``pull_ready[6]`` enters at the west edge with 355 ps of external
delay counted from the registers' mean arrival and ends at the enable of the gate above ``g_pull[6]``'s
pull register, whose clock arrives about 180 ps before the registers behind it. The gate stands at x =
54 um, next to the pins, but ``pull_valid``, which drives its own pin at the west edge, was placed at x
= 274 um beside the handle queue that feeds it, and the ready logic (``pull_valid`` or ``pull_ready``)
with it, so the path runs east and back west through four buffers and two gates (seen in an earlier
trial of the stage).

Hold repair stopped at the resizer's buffer limit (RSZ-0060) with 15,559 endpoints failing at first,
nearly all of them scan hops (SI pins) between registers of different groups. With 5% early and late
derates on a 585-ps tree, two registers on different branches see about 50 ps of clock pessimism
that the common path does not remove, on top of their skew.
