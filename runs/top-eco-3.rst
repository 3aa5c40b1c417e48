top-eco-3: the routed repair stage on top-route-5
=================================================

The top's repair stage (flow/scripts/eco_top.tcl, 5_3_eco_top, as merged at commit 6f4cd5b) ran on
top-route-5's routed database and extracted wires, with SS, FF and TT loaded (4 threads, 8 minutes), and
the route stage (flow/scripts/eco_top_route.tcl, 5_4_eco_route) followed at 8 threads. Figures are the
stage's own, on the extracted wires with estimates on the changed nets.

.. code-block:: text

   routed:            slow setup -240.4 ps, hold -36.4 ps; fast hold -34.7 ps; typical hold -34.0 ps
   [INFO RSZ-0034] Found 433 slew violations.
   [INFO RSZ-0038] Inserted 251 buffers in 355 nets.
   setup:             slow setup -131.5 ps
   [INFO RSZ-0046] Found 1206 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1072 hold buffers.
   setup_after_hold:  slow setup -126.5 ps, hold 14.3 ps; fast hold -0.4 ps; typical hold 9.9 ps
   cells added 1572, moved or resized 257, removed 0; nets touched 3795 of 84348 (4.5%)

With the skew of the designed tree, hold needed 1,072 buffers where top-eco-2 needed 8,164 on
top-route-4, and the touched nets stayed under the stage's 5% bar, so the route is incremental and the
clock nets keep their wires. The setup repair on the worst quarter of the 1,363 failing endpoints took
the worst from -240.4 to -131.5 ps and stopped there, on the lanes' request paths into the crossbar.

Route
-----

The incremental route stopped twice with DRT-1231, each time on an untouched flop beside new cells:
first on the test enable pin of ``g_pull[7].u_pull_issue/g_entry[1].info_value[27]`` in its first pass,
then, in a fresh session with that flop's five nets released (commit b937e55), on the data pin of
``u_egress_port/out_data[424]`` in its third pass, after 8,870 and 537 violations. Both cells are listed
for the next run of the stage. The third run, with both cells' ten nets released, passed the point of
both stops and brought the markers to 346 by its third pass, but the router then stopped in its post
processing with DRT-0206 (a connectivity check) on ``u_crossbar/net9350``, the output net of a repair
buffer. The route, the final stage and the sign-off of this repair were therefore not reached, and
top-route-5 stays the top's signed-off database.
