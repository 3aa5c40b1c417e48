context-reclaim-4: the reclaim qualified by the request in C3
===============================================================

The ECO revision's patch now forms the reclaim from ``s3_request`` with the two flags that C3 loads
in every cycle (``s3_hit_open``, ``s3_miss_occupied``), as the abort of a rejected hit already was.
Neither flag has a reset, so after reset the old term left ``reclaim`` and ``accept`` unknown while
``s3_valid`` was a known 0, and a four-state replay of one datagram on the ECO revision's netlists
had ``egr_tvalid`` unknown from 28.0 ns, 13 ns after the core leaves reset, and ``cpl_valid`` and
``pull_valid`` from about 136 ns. eco/points.py carries the same term, so that the generator's proof
compares like with like.

The run is ``make eco THREADS=4`` on the rebuilt base of this session, whose routed context repeats
context-route-4 figure for figure (setup -0.4 ps and hold +2.1 ps in the final stage's own report,
33,564 cells, 0 router markers). The generator is that of context-reclaim-3, unchanged.

Four-state run (``make fourstate-eco``, the base top and gather netlists with the patched context):

.. code-block:: text

   before   fourstate: 4738 passed, 2138 failed
   after    fourstate: 3589 passed, 0 failed

The patch, from the generator's log:

.. code-block:: text

   named signals redriven from the new netlist: 70, with 34 cells
   endpoints given the new netlist's cone: 257, with 259 cells
   cells added by points 177, by splits 30, by named signals 26, by cone copies 259
   patched netlist proved equal to the new netlist at 6749 endpoints

.. code-block:: text

   figure                         context-reclaim-3   context-reclaim-4
   cells added by the patch       600                 492
   cells removed                  544                 428
   cells added after repair       873                 707
   cells moved                    42                  33
   added and moved (limit 150)    915                 740
   setup at SS, final             -294.8 ps           -298.0 ps
   hold at FF, final              +2.2 ps             +2.1 ps

The qualified term takes fewer cells at the points and in the named signals. Of the 257 endpoints
that take the new netlist's cone, 218 are the context egress queue's entry registers, which follow the
egress request word at no cell cost. The cells are those of the request word itself (16 endpoints,
110 cells), of ``s3_all_no_pages`` (73) and of ``s3_taken`` (72). The count stays far over the limit
of 150, and the worst path is again the key compare in series with the page selection into
``s3_all_no_pages``.

Sign-off
--------

``signoff run signoff/frx_context.toml -D variant=eco`` (38 minutes at -j 4): SIGNOFF FAIL, not
recorded. Lock, placement, size, structure, grid, frozen, design, LVS, routing, equivalence,
crossings, macros, parasitics, electrical, corners, exceptions, constrained, clocks, SDC, RTL and DRC
pass. Open: slack (setup
-298.0 ps at SS on 390 endpoints, -10.6 ps at TT on 1, port output -2.9 ps on 3) and the cell goal
(740). Failed: the bench and every check that runs its workload (coverage, mutants, gate-level
simulation, power, IR). That run read the patched copy of the sources made when this ECO started,
before the testbench's last change. On a fresh copy of the sources of commit 91fd83f, ``signoff run
signoff/frx_top.toml -D variant=eco --only lock,design,bench`` gives 14 of 15: ``test=egress_rate``
passes, and in the workload's held 'restart' shape the datagram of key 5f870000011e is not resolved
within 2,000 cycles, so that shape gives 31 beats against 32. The base revision resolves every
datagram of the same testbench. The descriptor (entry 107 of partition 1's sub-bank 1) is refused
with NO_PAGES, as the reference model predicts, so the design and the model agree. The shape needs all
eight pages of each partition free and does not wait for the pool to drain, and on the ECO revision
one page of partition 1 is still held when it starts. The testbench is to be mended; the item stands
in signoff/pending.
