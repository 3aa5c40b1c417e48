top-place-1: first placement of the top level
=============================================

The top was synthesized with the partitions as black boxes and placed against the views written from the
placed context (79.38 x 129.06 um) and gather partitions. Its own netlist holds 61,010 cells, 21,299 of them
flops and 333 clock gates, with 10,165 um2 of cell area. Leaving out 5,116 buffers and ties, that is 55,894
logic cells against the ceiling of 48,000 (1.5 times the planned 32,000), so the size check fails on the
RTL as it stands.

.. code-block:: text

   FAIL  size         1 of 2 items passed, 37 s
           fail cells: 55894 cells (at most 48000), buffers and ties aside; 32000 planned

The outline was derived from the synthesized area, as top-place-2 describes, with the gather view of
that time (347.54 x 70.20 um): a die of 441.18 x 259.47 um with bands of 65.39 and 23.92 um and a middle
band of 55.89 um.

Placed timing was meaningless in this run. Every path into or out of a partition missed by 4.5 to 5.3 ns,
because the partition views carried the insertion delay of their unbuffered clock nets as the macro's clock
tree path.

.. code-block:: text

   -5338.5 -4476.6   macro clock tree delay
     -29.7 -4506.4   library setup time
                     -4592.8   slack (VIOLATED)   u_payload_port.in_data[117] to u_gather/in_data[117]

   frx_gather_slow.lib, pin clk: min_clock_tree_path 5338.5 ps, max_clock_tree_path 10005.1 ps

The partitions have no clock tree yet, and the top's own leaves are to be padded to the partitions'
insertion delay, so the views now carry zero clock tree paths until the partitions' trees are built. The views
are written again after clock tree synthesis. Sign-off also wants a buffer at every switching port, so the
top's global placement now starts with buffer_ports.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
   * - die
     - 441.18 x 259.47 um (1.70:1)
   * - bands at the floorplan
     - west 65.39 um at 50.0%, east 23.92 um at 30.0%, middle 55.89 um
   * - setup WNS / TNS
     - -5,291 ps / -6,204 ns (partition clock tree paths)
   * - hold WNS
     - -5,259 ps (partition clock tree paths)
   * - routability-driven placement
     - 21.8% of the global-route tiles overflowed after 22 rounds

The global placer's routability rounds did not reach their target. About a fifth of the tiles stayed
overflowed whatever the inflation, which points at the partition edges and the middle band rather than at
cell density. The run was not routed, so the congestion is not confirmed by the global router.
