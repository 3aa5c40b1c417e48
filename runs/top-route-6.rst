top-route-6 and top-route-7: the top on the rebuilt partitions, and the retimed crossbar beside it
==================================================================================================

top-route-6 builds the top from synthesis to its detailed route with the committed flow (checkout of
commit fe73d96, ``make final-frx_top THREADS=4 ROUTE_THREADS=6``) on the routed views of
context-route-4 and gather-route-5. top-route-7 builds the RTL change of top-place-13
(``runs/top-place-13.patch``, the crossbar's select a cycle after the grant) the same way beside it, at
4 threads for its route, on copies of the same partitions. Both routes ended with no router marker,
in 59 and 74 minutes (16.0 and 15.6 GB at peak). The repair stage after the route (clock trim,
setup and hold on the extracted wires) was still running on top-route-6 when this record was written,
and did not start on top-route-7, so neither has a final database or a sign-off.

Figures are each stage's own report (setup at SS, hold at FF, both corners loaded). The crossbar's
request bits were read from the routed database and its extracted wires in an OpenROAD session with
the stage's constraints (the session agrees with the stage on the worst slack and TNS).

.. code-block:: text

   figure                              top-route-6 (base)      top-route-7 (retimed)
   cells, hold buffers after tree      79,585, 8,875           85,205, 10,248
   4_cts setup, TNS, hold              -135.7 ps, -1.10 ns,    -154.4 ps, -3.14 ns,
                                       +4.6 ps                 -6.7 ps
   5_1_grt setup, TNS, hold            -246.8 ps, -39.29 ns,   -202.0 ps, -22.07 ns,
                                       -30.8 ps                -18.6 ps
   5_1_grt overflow                    271 gcells              234 gcells
   5_2_route setup, TNS                -245.4 ps, -92.20 ns    -222.3 ps, -40.43 ns
   5_2_route hold, TNS                 -147.0 ps, -12.52 ns    -166.6 ps, -10.67 ns
   req_data bits failing (of 857)      677                     294
   worst req_data bit                  -201.9 ps (req_data[807])  -188.4 ps (req_data[690])
   router markers                      0                       0

The worst paths of both are now the pull issues' clock gate enables from ``pull_ready``: the port's
input delay of 355 ps is counted from the registers' mean arrival (614.6 ps at SS), while the gate
clones of ``u_pull_gate`` are clocked at about 476 ps, since their gated clock continues to the leaves.

.. code-block:: text

   g_pull[3].u_pull_issue/u_pull_gate.u_icg_clone_7/ENA  1177.01 1422.45 -245.45 (VIOLATED)   top-route-6
   u_crossbar/req_data[807]$_DFF_P_/D                   1249.02 1450.88 -201.86 (VIOLATED)   top-route-6
   g_pull[4].u_pull_issue/u_pull_gate.u_icg_clone_4/ENA  1142.22 1364.52 -222.30 (VIOLATED)   top-route-7
   u_crossbar/req_data[690]$_DFF_P_/D                   1268.42 1456.79 -188.37 (VIOLATED)   top-route-7

The retimed select takes 58% of the total negative slack away and leaves 294 request bits failing
against 677, but its worst request bit is only 13.5 ps better. With the arbiter out of the cycle the
path from the grant register and the head copies to ``req_data`` is still the same long wire from the
west band to registers beside the partitions' pins, so the retime alone does not close it, and it is
not taken into the design. Both tops also clock the gather's pin for the latency of gather-eco-1
(``partition_clock_latency`` 368 ps), while the rebuilt gather's registers lie at 297.8 to 367.1 ps,
35 ps earlier; the repair stage's clock trim reads the final reports and corrects that, but the tree
and route stages do not.

Not run: the repair and route after the detailed route on either top, the final stage, sign-off, the
flat checks and the clock report.
