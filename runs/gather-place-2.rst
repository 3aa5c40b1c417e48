gather-place-2: gather partition on the LVT and RVT netlist
============================================================

gather-place-1 was placed from a netlist that still used SLVT cells, which synthesis no longer offers (at
most 28% of cells may be SLVT, and the synthesis tool had made 29.5% of this partition SLVT for no gain in
slack). This run places the current netlist: 45,787 cells from synthesis, 45,275 placed with 7,192 flops,
in 347.54 x 71.55 um at 46.9% utilization.

Repair after global placement took the worst slack from -64 ps to +4.3 ps; detailed placement left -6.8 ps.
The worst paths are the egress output registers to their ports, three cells deep, and the scan enable to
the clock gates' test pins.

.. code-block:: text

   0* | ... | -63.719 | -9849.7 | -1023.9 | 18 | gen_column\[1\].u_column/u_read_gate.u_icg/SE
   final | ... | 4.254 | -9786.0 | 0.0 | 0 | gen_column\[1\].u_column/u_read_gate.u_icg/SE

   slack  depth  startpoint                  endpoint
   -6.8   3      u_egress/out_data[145]      out_data[145]
   -5.7   3      u_egress/out_data[43]       out_data[43]
    1.6   6      scan_en                     gen_column[1].u_column/u_read_gate.u_icg/SE

The output paths carry the partition's boundary budget of 667 ps outside, so 222 ps remain for the
register, the wire to the east edge and the port buffer. They are placement-limited, not logic-limited.

.. list-table::
   :header-rows: 1

   * - figure
     - gather-place-1
     - gather-place-2
   * - cells placed
     - 44,481
     - 45,275
   * - utilization
     - 46.9%
     - 46.9%
   * - setup WNS / TNS
     - +7.5 ps / 0
     - -6.8 ps / -0.014 ns
   * - hold WNS (ideal clocks)
     - -12.2 ps
     - -12.2 ps

.. image:: gather-place-2.png
   :width: 600
