top-cts-1: the top's first clock tree, on the routed partition views
====================================================================

top-place-8 places the top on the routed views of context-route-2 and gather-route-2, with the top's
M5 straps at 10.8 um, 0.10 adjustment on M6 and M7, and the netlist without the dead queue field
(SYNTH_OPT_HIER). Placement ended at +6.4 ps setup and +18.6 ps hold with ideal clocks (65,360 cells,
70.4% with the partitions).

The tree stage then ran with the partition pins left on the clock net, so that the builder would clock
them ahead of the top's registers, and with the new step that pads each partition pin and the top's
register tree until every level's registers arrive together. The builder split the clock into a macro
tree and a register tree:

.. code-block:: text

   Clock net "clk" for macros has 333 sinks.          (328 clock gates and the 5 partition pins)
   Clock net "clk_regs" for registers has 3152 sinks.
   clk       leaf buffers 83,  average sink wire 528.74 um, path depth 5 - 6
   clk_regs  leaf buffers 326, average sink wire 255.24 um, path depth 7 - 8
   Balancing latency for clock clk: inserted 117 delay buffers

The clock gates of the completion, egress and pull entries went on the macro tree with the partition
pins, and the builder then delayed the two trees to one latency. The partition pins came out at
about 700 ps, so the padding step aimed every level's registers at 1,040 ps (the gather's pin plus its
own 340 ps), against the specification's 595 ps. The step re-estimates the whole design after each
buffer, about 30 s at this size, and the run was stopped after 49 buffers.

A second trial, outside the flow, took the partition pins off the net before the builder ran. The split
was the same (333 sinks on the macro tree, 117 delay buffers), so it comes from the clock gates and not
from the partitions, and the top's own registers then arrived between 611 and 1,351 ps, 676 ps on
average, before any padding:

.. code-block:: text

   after tree: registers mean 676.3 ps over 21215 pins
   after tree: min 611.5 max 1351.0

The builder also reports that ``-balance_levels`` is obsolete (CTS-0132), so the gated branches are no
longer balanced by level. The top needs a tree of its own design before any padding can work: a trunk
from the south pin to the bands, the clock gates of the completion, egress and pull entries placed at
the trunk's taps, and the builder run on the tap nets only.

The next tree stage at the top also takes the partition pins off the net while the builder runs, as it does
for SRAM clock pins, so that the builder sees the clock gates and registers alone; hooks each partition
pin to the root through its own buffers; and pads the register tree with one chain sized from the
measured difference, not one buffer at a time. With the top's register tree near 300 ps, the
partitions' 250 ps (context) and 340 ps (gather) inside put the gather's pin near 110 ps and the
context pins near 200 ps, for about 450 ps die-wide.
