gather-place-1: first placement of the gather partition
=======================================================

The gather partition was placed from its first full synthesis (44,446 instances, 5,442 um2 of cells and 16
macros) with the constraints of that day. The outline follows from the cell area at a start utilization of
47% and from the width of the context row above it, which gives a core of 346.46 x 69.12 um. The eight
columns are spread evenly, 43.3 um apart, and each column's two macros sit on the north and south core
edges with their pins facing west into a 26.6 um gap.

Placed timing at the slow corner (ideal clocks, 5% derates, 27 ps setup uncertainty) meets the period. The
worst paths are the egress outputs, which start at a register and leave through an inverter and a buffer,
against the 667 ps output delay of the partition boundary.

.. code-block:: text

   slack    depth startpoint                              endpoint
   7.5      5     u_egress/out_keep[44]$_DFF_P_/QN        out_keep[44]
   9.6      5     u_egress/out_keep[47]$_DFF_P_/QN        out_keep[47]
   11.2     4     u_egress/out_keep[13]$_DFF_P_/QN        out_keep[13]
   31.7     4     u_egress/out_data[476]$_DFF_P_/QN       out_data[476]

   -667.0  194.9   output external delay
           -187.4  data arrival time
              7.5  slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 347.54 x 70.20 um
   * - cells (without taps)
     - 44,481, of which 7,216 sequential
   * - cell area
     - 5,457 um2
   * - utilization (cells and macros over the core)
     - 46.9% at the floorplan, 47.3% placed
   * - setup WNS / TNS
     - +7.5 ps / 0
   * - hold WNS (ideal clocks)
     - -12.2 ps
   * - floorplan check
     - 69 passed, 0 failed

.. image:: gather-place-1.png

What was not checked: routing congestion (no global route yet), and the power grid's drop. The instance
count is over the partition's locked ceiling of 40,000, which is for synthesis to settle. The netlist was
synthesized again while this run was in progress, so the figures belong to the earlier netlist. The
detailed placement stage was repeated on the saved global placement after its picture step stopped for want
of an offscreen display, which the flow now sets.
