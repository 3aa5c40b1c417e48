Runs
====

Placed runs of each level, at the slow corner with ideal clocks, 5% derates and 27 ps setup uncertainty.
Overflow and DRC count wait for the first global and detailed route.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - die (um)
   * - context-place-1
     - frx_context
     - detailed placement
     - -163.4
     - -27.6
     - -12.2
     - not routed
     - not routed
     - 79.38 x 146.07
   * - gather-place-1
     - frx_gather
     - detailed placement
     - +7.5
     - 0
     - -12.2
     - not routed
     - not routed
     - 347.54 x 70.20
   * - top-place-1
     - frx_top
     - detailed placement
     - -5,291
     - -6,204
     - -5,259
     - not routed
     - not routed
     - 441.18 x 259.47
   * - top-place-2
     - frx_top
     - detailed placement
     - -267.1
     - -75.9
     - +14.9
     - not routed
     - not routed
     - 441.18 x 259.47
