top-place-4: top level against the current context views
========================================================

top-place-3 used partition views written from context-place-3, whose netlist predates the highest-end rule.
This run takes the views of context-place-4 and gather-place-3; the top's netlist is that of top-place-3
(61,806 synthesized cells, resynthesized against the new views with the same count). Repair after global
placement took the worst slack from -55.9 ps to +2.6 ps, and detailed placement left +3.5 ps.

.. code-block:: text

   0*    | ... | -55.935 | -23018.0 | -59.6 | 2 | u_context_3/rst_n
   final | ... |   2.601 | -22962.0 |   0.0 | 0 | u_context_1/rst_n

   slack  depth  startpoint          endpoint
   3.5    6      u_reset.core_rst_n  u_context_1/rst_n
   15.3   13     u_merge/pending[5]  u_crossbar/req_data[501]

The worst path is the core reset's register to a partition's reset pin, which the partition's view asks
to arrive within 222 ps of the edge. Global placement again ended with 22.3% of its tiles overflowed.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-3
     - top-place-4
   * - placed cells, flops
     - 64,981, 21,712
     - 64,677, 21,712
   * - setup WNS / TNS
     - +0.4 ps / 0
     - +3.5 ps / 0
   * - hold WNS (ideal clocks)
     - +15.0 ps
     - +15.0 ps
   * - utilization
     - 68.38%
     - 68.59%

.. image:: top-place-4.png
   :width: 500
