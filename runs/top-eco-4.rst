top-eco-4: clock trim on the routed top before repair
=====================================================

The routed lines of top-route-5 came out 0 to 70 ps faster than the placement estimates that balanced
them (the east lines most, line 30 at -70.7 ps), so the die-wide skew was 104.3 ps against 100 ps. The
repair stage (``flow/scripts/eco_top.tcl``, flow of commit 7b289d8) now trims the tree on the extracted
wires before any repair (``flow/scripts/clock_trim.tcl``). Each branch, tap, driver and partition pin
gains or loses whole BUFx4 steps (26 ps) from one timing state, toward the mean of the top's registers,
with each partition at the midpoint of its final report's insertion. Clock drivers whose registers see
over 80 ps of slew at SS take the low threshold of the same layout.

Figures are the stage's own report on top-route-5's routed database and extracted wires (SS, FF and TT
loaded, 6 threads). The stage's logs and databases were lost when the machine was shut down, and the
figures below were read off them while it ran.

.. code-block:: text

   step                      without the swap         with the swap
   trimmed nodes             1,236                    1,229
   pads added / removed      1,307 / 57               1,293 / 56
   registers, expected       475.3 to 508.5 ps        475.3 to 507.1 ps
   setup at SS after trim    -210.9 ps                -210.0 ps
   repair_design             434 slew misses, 251 buffers
   setup after repair        -131.0 ps
   hold buffers              1,402
   setup after hold repair   -125.9 ps
   hold SS / FF / TT         +8.6 / +5.0 / +8.3 ps
   cells added / resized     2,984 / 241
   nets touched              6,181 of 85,703 (7.2%)

The worst setup path after repair is the lanes' request into the crossbar (``g_lane[3]``'s
``head_request[7]`` to ``u_crossbar``'s ``req_data[773]``): 916 ps of data against the 888.9 ps period,
on long wires (an AND2x4 driving 40.5 fF into a BUFx3 of 142 ps, a BUFx6f into a BUFx12f of 150 ps).
The 5% derates on the clock paths' uncommon parts cost about 50 ps there even with the clocks balanced
(launch 495.7 ps late, capture 431.5 ps early, 10.5 ps of pessimism removed). This is the third repair
of these paths (top-eco-2, top-eco-3 and this run) that stalls near -126 ps, so they need a pipeline
stage or a shorter placement of the request and stay open in the pending list.

Not run: the stage with the swap did not reach its repair, and no route, final stage or sign-off ran
on either trimmed database. The skew figures above are the trim's estimates on the extracted wires of
the untrimmed tree, not a sign-off reading.
