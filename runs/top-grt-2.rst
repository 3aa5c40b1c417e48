top-grt-2: south pins under the west band
=========================================

top-place-5 places the top with every south pin under the west band and a placement density of 0.50
(see top-grt-1), against the partition views of context-place-4 and gather-place-3. Its netlist adds
the free-running divider phase. Placement met timing at +5.9 ps (hold +14.2 ps, ideal clocks). The same
trial global route then left no vertical overflow, and the two-dimensional congestion report fell from
6,125 gcells to 76.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1331499   532589      40.00%       1 /  0 /   14
   M3       1712533   424323      24.78%       0 /  0 /    0
   M4       1308908   428404      32.73%       3 /  0 /   41
   M6       1269323   300942      23.71%      13 /  0 / 5777
   Total    8544367  1878564      21.99%      17 /  0 / 5832

The overflow left after layer assignment is on M6. Binning the route guides on M6 by 20-um tile
puts nearly all of it in a strip 6 um high just north of the gather, from x = 100 to 300 um, with
up to 1,050 excess tracks a tile. The nets there are the lanes between the context partitions and
the gather (``egr_req_data`` 213 guides, ``landed_data`` 84, ``page_drained`` 56, ``page_clear`` 42,
``egr_done_tag`` 38). The gather's pin placement had packed all of its north pins over its own logic,
so every partition's lanes ran along the gather's edge to reach them.

The fix lines the two ends up. The context partition now keeps its gather-facing pins (``egr_``,
``landed_``, ``page_``) between 0.50 and 0.70 of its south edge, and the gather places each
partition's lanes in the span directly below, so that the top joins them with straight M5 wires.
Both partitions must be placed again for it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-1
     - top-grt-2
   * - overflowed gcells (two-dimensional)
     - 6,125 vertical, about 70 horizontal
     - 0 vertical, 76 horizontal
   * - total overflow after layer assignment
     - 12,478
     - 5,832 (5,777 on M6)
   * - wire length
     - 1,162,288 um
     - 1,235,017 um

.. image:: top-place-5.png
   :width: 500
