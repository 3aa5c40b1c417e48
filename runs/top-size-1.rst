top-size-1: three attempts at the top's synthesized size
========================================================

The size check holds the top's synthesized netlist to 48,000 logic cells (1.5 times the planned
32,000, buffers and ties aside). The netlist of commit d6b59c2 had 56,672: 21,383 flops and 8,721
inverters among them. Every flop maps to a QN-only cell, since the kit's only scan flops (SDFH) have
QN alone, and 8,130 of the inverters sat on a flop's output.

.. code-block:: text

   netlist                                             logic cells   total    flops    inverters
   flow, d6b59c2                                          56,672     61,865   21,383     8,721
   1. complemented flops (make polarity)                  50,411     55,604   21,383     2,460
   2. ABC_AREA = 1                                        67,010     72,282   21,383    10,120
      with complemented flops                             60,983     66,255
   3. dead queue field removed, SYNTH_OPT_HIER = 1        56,096     61,279   21,211     8,631
      with complemented flops                             49,991     55,174
      flat synthesis instead, with complemented flops     49,836     54,269   21,204
   flow, this commit (dead field removed, opt_hier)       56,146     61,339

1. ``make polarity`` (scripts/flop_polarity.tcl) stores the complement in chosen flops so that their
   output inverters go: a D input is complemented only through an existing inverter or by swapping the
   driving gate for its complementary cell, and the flops are chosen by exact dynamic programming over
   the trees that these links form. It removed 6,261 inverters, and ``make polarity-check``, a
   combinational proof with every flop cut and the complemented ones compared inverted, passed on
   43,874 points and rejected a damaged copy. The four-state run passed 3,589 of 3,589 on the result.
   It is not in the flow: it leaves the top 2,411 cells over, and the sign-off command's rtl check
   compares registers with the RTL from matching start states, with nothing said of a register that
   holds the complement of its RTL value.
2. ABC's area script trades the large complex cells for many small ones (NOR2 +8,347, AO32 +3,320),
   so the count rises by 10,300.
3. The port field of each lane queue's head (64 flops) was stored but never read; the RTL no longer
   stores it. With constants propagated across the kept module boundaries (SYNTH_OPT_HIER), 104 flops
   of lane 7's queue, which can never lead a pair, go as well. Both are in this commit.

None of the three reaches 48,000. What remains after the best of them is register-bound: 21,204
flops, 602 inverters between the payload port's input registers and the gather pins, whose ends are
both fixed, and about 1,400 more on flops whose output is read in both polarities or that start a
chain. Synthesis-level slack was 66.5 ps or better in every variant. Closing the last 1,836 cells
would take an architecture change such as dropping the payload register stage (about 1,200 cells),
which the plan's port budgets do not allow without review.
