context-reclaim-3: shared cones split in the patch generator
============================================================

The third attempt at the cell count of the ECO revision keeps the netlist patch of context-reclaim-2
and its proof, and changes how the generator (``flow/scripts/eco_patch.py``) treats a load move that it
refuses. In context-reclaim-2 a move at a point of change was refused whenever one endpoint got worse on
one pattern, and the gate that the base netlist shares between the first fragment's page check and the
pair's page check, or between the count raise and the allocation mask, kept its old input. The
endpoints behind it then took the new netlist's cones.

The routed base of the rebuilt context was written only late in this attempt. The development runs
therefore used a stand-in: the netlist written from the placed database of the same rebuild
(``write_verilog`` on 3_place.odb, tap cells left out), which carries the scan flops and the placement
buffers but not the cells of the clock tree and of the repair after it. The generator of this attempt, and the
generator of context-reclaim-2 for comparison, were then run on the routed netlist (final.v) of the
rebuild. Both sets of figures are given below, each marked with its netlist. The base's synthesized
netlist and the resynthesized ECO netlist are those of the rebuild.

Fix
---

A refused move is now split. The generator propagates the move through the cells whose outputs it
changes, judges every endpoint and held loop input behind them against the new netlist, and copies only
the changed cells that feed both an endpoint that gains and one that would get worse. The copies take
the new signal, endpoints that gain move onto them, and cells that feed only endpoints that gain change
in place. A split may copy at most 6 cells. In the first round, limits of 80, 12 and 6 gave 1,436, 933
and 913 cells added, because a long copied chain costs more than the cone that it saves.

Moves that one point leaves refused or without effect are then grouped by the endpoint groups that
their fan-out reaches, and each group is moved and split as one. This is what the count raise needs.
The base netlist folds the accept term of C4 into the AND terms of the priority select of
``raise_words``, one per window, and their inverted forms into its OR terms. One of those inputs alone
makes the select worse on some patterns, or changes nothing on the patterns at hand, while all of them
together give the new function exactly.

A named signal or endpoint that still differs is first patched by one cell on its own net and at most
two nets of its fan-in or of the points, before a cone of the new netlist is copied. This serves the
state bits of the registered grown word (4 cells instead of 86).

The proof is unchanged: yosys proves the whole patched netlist against the resynthesized one, every
register, macro and clock gate cut, and an endpoint left unproved sends its counterexample into the
patterns of the next round. The counterexample is now found on the endpoint's own cone (about 2 s
instead of 13 s), each round takes up to 64 of them, and the generator stops after 6 rounds. The
unchanged generator stalled on the stand-in with ``g_subbank[0].u_pipeline.s3_all_no_pages`` unproved in
rounds 3 and 4, because that endpoint's counterexample needs ``scan_en`` set, which the patterns held at
0. The directed patterns now take ``scan_en`` from the counterexample.

Results
-------

``make build/frx_context_eco/patch/eco_edits.tcl ECO_BASE=<folder>`` at commit 5e668cc, with the
routed netlist of the rebuild as the base:

.. code-block:: text

   pass 1
     g_subbank[0].u_pipeline: accept with the reclaim: 52 loads moved, 21 split, mismatch 624739
     g_subbank[0].u_pipeline.u_loop.: page map bit 3 masked: 4 loads moved, 3 split, mismatch 588989
     g_subbank[1].u_pipeline: accept with the reclaim: 53 loads moved, 22 split, mismatch 379347
     g_subbank[1].u_pipeline.u_loop.: page map bit 3 masked: 4 loads moved, 8 split, mismatch 335386
   endpoints left unequal by the points: 568
   named signals redriven from the new netlist: 55, with 100 cells
   endpoints given the new netlist's cone: 98, with 333 cells
   cells added: 600, base pins connected to new nets: 862, cells removed: 544
   cells added by points 161, by splits 14, by named signals 92, by cone copies 333
   round 3: 1 endpoints unproved, 1 counterexamples taken as patterns
     eco_proof: Of those cells 6749 are proven and 0 are unproven. (75 s)
   patched netlist proved equal to the new netlist at 6749 endpoints

Rounds 1 to 3 left 33, 1 and 1 endpoints unproved (the last two ``g_subbank[0].u_pipeline.s3_hit_open``),
and the fourth was proved. The stand-in gave the same counts (600 cells, 98 endpoints copied) and was
proved in round 2.

=================================  ===============  ===============  ===============  ===============
figure                             context-         same generator,  same generator,  this attempt,
                                   reclaim-2        stand-in         routed rebuild   routed rebuild
                                   (context-eco-1)
=================================  ===============  ===============  ===============  ===============
cells added by the points          149              149              149              161
cells added by splits                                                                 14
cells added for named signals      104              104              104              92
cells added by cone copies         868              868              868              333
endpoints left to cone copies      209              209              209              98
cells added before repair          1,121            1,121            1,121            600
cells removed                      1,236            1,233            1,236            544
proof rounds                       3                4                3                4
endpoints proved                   6,749 of 6,749   6,748 of 6,749   6,749 of 6,749   6,749 of 6,749
generator run time                 not recorded     about 30 min     22 min           18 min
=================================  ===============  ===============  ===============  ===============

The cone copies left are mostly the page selection of each loop (the registered page map, which
synthesis names ``egress``, the pages taken and the no-pages flag):

.. code-block:: text

       36  164 g_subbank[].u_pipeline.egress[]$_DFF_P_
       27   13 g_subbank[].u_pipeline.pull_ret[]$_DFF_P_
        2   73 g_subbank[].u_pipeline.s3_all_no_pages$_DFF_P_
        4    4 g_subbank[].u_pipeline.s3_grown[]$_DFF_P_
        1    0 g_subbank[].u_pipeline.s3_post_ready$_DFF_P_
       16   72 g_subbank[].u_pipeline.s3_taken[]$_DFF_P_
       12    7 g_subbank[].u_pipeline.s4_word[]$_DFF_P_

Cause of what is left
---------------------

The patch is still 4 times the specification's 150 cells, and it cannot reach 150 with these points,
since the points alone map to 161 single ASAP7 cells for both sub-banks (the specification counts 127).
Most of the rest is the page selection of the loops. With the loops' inputs held at the new netlist's
values, the points still leave the 16 bits of the pages taken, 16 bits of the registered page map and
both no-pages flags wrong, so the masked page map does not yet reach every gate of the selection. After
the hold is released, 20 more page-map bits differ through the forwarded page map and the pages
offered, which the named signals mend only at the loop's ports. Moving every load still left on the
page-map points in the fan-in of these endpoints at once mends none of the 27 endpoints of sub-bank 0
and one of the 26 of sub-bank 1, and would copy 63 and 45 cells, so the difference is not carried by
the page-map points alone. Its source was not found in this attempt.

Three other trials failed and were left out. The 16 page-map points of one loop moved together copied
36 and 54 cells and took only 36 cells off the cone copies (1,039 cells added in the first round against
968). The accept, keep and forwarding points moved together needed 203 and 236 copies. The refused moves
of all points of one module, grouped by the endpoints that they reach, gave no group within 6 copies.
A split limit of 12 with the grouped moves gave 619 cells in the first round against 599. The 55 named
signals (the forwarded page map and strip bits, the allocation masks, the claim count and the egress
and completion bits) still take 92 cells from the new netlist.

Placement, route and sign-off
-----------------------------

The ECO stage then ran from the merged flow on the rebuilt base (``make final-frx_context_eco THREADS=4
ROUTE_THREADS=4``, commit a778afb). It placed the 600 cells beside their fan-in with every other cell
held, repaired setup on the touched cells and routed 2,097 nets again. Hold repair again stopped at a
held load (RSZ-3009 on ``g_subbank[0].u_pipeline/pull_ret[45]``), as in context-reclaim-2. The router
went from 401 to 0 violations in 31 minutes.

.. code-block:: text

   eco edits: 600 cells added, 1213 nets touched, 544 nets emptied
   setup at SS after the edits: -566.8 ps
   final |       0 |     248 |       89 |      0 |    41 |    +0.2% | -242.583 |    -9129.1 |   -12147.5 |    119 | g_subbank\[1\].u_pipeline/s3_all_no_pages$_DFF_P_/D
   eco cells: added 873 removed 544 resized 328 moved 42
   nets routed again: 2097

``signoff run signoff/frx_context.toml -D variant=eco --record`` on the routed patch gave SIGNOFF FAIL
with 26 checks passed. Equivalence, frozen, LVS, DRC, routing (0 markers), IR drop (0.68%), hold, the
bench (sustained 5.298 descriptors a cycle), coverage and mutants pass. Slew now passes, so the pending
row for it was removed, which was the one failure. Setup and the cell goal stay open.

.. code-block:: text

   fail setup/func/SS: -0.29481 ns, g_subbank[1].u_pipeline/u_ram_low/u_macro/rd_out[2] to
        g_subbank[1].u_pipeline/s3_all_no_pages$_DFF_P_/D; 163 of 12446 endpoints miss, by 19.83 ns in all
   fail output_setup/func/SS: -0.003641 ns, pull_ret_data[101]; 4 of 303 endpoints miss
   fail setup/func/TT: -0.008401 ns; 2 of 12446 endpoints miss
   fail eco_cells_added_and_moved: 915 (at most 150)

=================================  ====================  ====================
figure                             context-reclaim-2     context-reclaim-3
=================================  ====================  ====================
cells added (patch, repair)        1,414 (1,121, 293)    873 (600, 273)
cells moved                        46                    42
cells added and moved              1,460                 915 (specification: 150)
cells resized, removed             330, 1,236            328, 544
setup at SS, routed                -333.7 ps, 434 ends   -294.8 ps, 163 ends
setup at TT, port output at SS     -40.4 ps, -37.9 ps    -8.4 ps, -3.6 ps
slew over 0.32 ns at SS            40 pins               none
hold at FF                         +2.4 ps               +2.2 ps
router markers                     0                     0
=================================  ====================  ====================

This is the third attempt at the count, after copying the new netlist's cones (context-reclaim-1) and
the netlist patch at the specification's points (context-reclaim-2). All three missed the 150 cells,
so the goal stays open in the pending list with this run's figure and its cause.

Not run
-------

The top on the ECO revision's views and the revision's hand-off views were not built.
The step-by-step figures in the commits (limits, one-cell patches, grouped moves) are first-round figures
on the stand-in, before the proof's counterexamples. The cause of the page selection's remaining
difference was not found.
