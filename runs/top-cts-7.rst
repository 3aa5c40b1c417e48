top-cts-7: the clock trunk over the gather, and gated registers on the register tree
=================================================================================

Tree-stage trials on the placement of top-route-2 (top-place-12), each stopped after the tree, the
partition feeds and the register padding, with arrivals at SS on placement parasitics. Four variants
ran side by side at three or four threads:

- A: the clock pin drawn on M7 across the gather to its north edge as the trunk (the stage's new
  ``clock_trunk`` step), and each partition pin fed from the end of the root's input net nearer to it;
  the tree otherwise as in top-route-3.
- B: A with the clock gate clones of top-cts-6 (``clock_gate_fanout`` 30, 572 clones).
- C: A with clones of at most 24 registers on ICGx5 (660 clones).
- D: A with every gated register hung on the clock port's net while the tree was built, and each gate
  then cloned onto every leaf that took some of its registers (332 gates, 6,899 clones, 7,231 groups).

.. code-block:: text

   arrivals at SS, ps        gate CLK            gated registers       free registers
                             min   mean   max    min   mean   max      min   mean   max
   top-route-3 tree stage    396.4 455.1  490.2  509.5 569.5  686.3    555.8 592.8  638.2
   A                         370.9 428.7  458.5  484.6 543.6  653.4    541.9 565.8  610.8
   B                         397.0 463.4  600.1  478.6 547.5  746.5    528.9 564.3  680.9
   C                         410.2 463.4  606.2  464.6 534.3  702.7    518.9 549.1  613.3
   D, before padding         389.0 492.6  832.7  419.3 535.6  957.9    386.8 457.4  933.0

The top-route-3 row is read on its tree stage's database after repair; the trials are read before it.

The trunk takes about 25 ps off every register (A). The latest register of A shows where the rest goes:
the port's net reaches its first buffer at 93.1 ps, the root's output is at 154.5 ps, five levels of the
builder's tree take it to its leaf at 430.2 ps, and a subtree of 185 ps behind the register's gate
(g_pull[5]'s entry 3 info gate, 36 registers spread over 60 um) brings it to 653.4 ps. Clones (B, C)
shorten such subtrees but make the tree ahead of the gates deeper, and a clone's leaf net reached 51
gate pins in B (its latest register at 746.5 ps). With every register on one tree (D), the builder's
leaves spread from 387 to 933 ps before any padding, and padding its 7,231 groups one insertion at a
time had not ended after 25 minutes.

A is taken into top-route-4. B, C and D are not, and the leaf clones of D are not kept in the flow. The
register padding and the hoisting of late gates now measure every group on one timing state before the
first edit, so that no edit times the design again for the next group; on the same placement the tree
stage of top-route-4 then hooked 48 gates one level up, against 20 in A.
