context-place-4: context partition with the highest-end rule
============================================================

The context runs 2 and 3 were placed from a netlist synthesized before the highest-end rule (design review
R14) was added: placement took an existing netlist without asking synthesis, whose rerun then followed file
dates. Synthesis now reruns when the content of its inputs changes and placement asks for it first. This run
places the current RTL: 29,540 synthesized cells, 29,015 placed with 6,087 flops, in 79.38 x 129.87 um at
53.6% utilization.

Repair after global placement took the worst slack from -172 ps to +0.3 ps. Detailed placement left -9.4 ps,
on registered pull-return outputs four cells from their ports, which carry the partition's boundary budget of
667 ps outside.

.. code-block:: text

   0*    | ... | -172.153 | -6782.9 | -22787.4 | 448 | g_subbank\[0\].u_pipeline/s3_taken\[5\]
   final | ... |    0.325 | -4005.0 |      0.0 |   0 | g_subbank\[0\].u_pipeline/s3_taken\[0\]

   slack  depth  startpoint                            endpoint
   -9.4   4      g_subbank[1].u_pipeline/pull_ret[56]  pull_ret_data[113]
   -7.0   4      g_subbank[0].u_pipeline/pull_ret[53]  pull_ret_data[53]

.. list-table::
   :header-rows: 1

   * - figure
     - context-place-3
     - context-place-4
   * - synthesized cells
     - 29,132
     - 29,540
   * - placed cells, flops
     - 28,514, 6,063
     - 29,015, 6,087
   * - die
     - 79.38 x 129.06 um
     - 79.38 x 129.87 um
   * - setup WNS / TNS
     - -8.5 ps / -0.056 ns
     - -9.4 ps / -0.028 ns

.. image:: context-place-4.png
   :width: 240
