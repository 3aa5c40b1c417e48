context-reclaim-2: the reclaim ECO as a netlist patch
====================================================

The second attempt at the ECO revision's physical stage makes the change as a patch on the routed base
database of context-eco-1 instead of copying the resynthesized cones. The patch generator
(``flow/scripts/eco_patch.py``) simulates the routed base netlist, the base's synthesized netlist (which
keeps the module ports' names) and the resynthesized ECO netlist on 10,240 patterns over their shared
boundary: register outputs by name, macro outputs and input ports. A base net is known by its signature
in the base, true or inverted. The points of change are those of the ECO revision's specification
(section Implementation), written in ``eco/points.py`` as a base signal whose loads may move and the
signal that replaces it: the page map and the occupant's strip masked by the key compare, the byte
count, total and highest end selected after their logic, the arrival and posting selects, the reclaim
flag into the registered hit flag, the C4 accept, keep, forwarding selects, status and completion
fields, and sub-bank 0's claim. A new gate is mapped onto one ASAP7 cell on the base nets of its
inputs, and a load moves only where the new netlist then agrees on more patterns and on none fewer,
judged with the loops' inputs held at the new netlist's values so that each module is judged alone.

The generator then proves the whole patched netlist against the resynthesized one with yosys
(``equiv_make`` and ``equiv_simple``, every register, macro and clock gate cut). On its first two rounds
the proof rejected the patch at 24 and then 3 endpoints that the random patterns had passed (the raise
of the outstanding-word counts and the hit flag). The generator takes one counterexample of each such
endpoint into its patterns and starts again, and the third round was proved equal at all 6,749
endpoints.

.. code-block:: text

   endpoints: 6749, differing from the new netlist: 1932
   endpoints left unequal by the points: 678
   named signals redriven from the new netlist: 55, with 104 cells
   endpoints given the new netlist's cone: 209, with 868 cells
   cells added: 1121, base pins connected to new nets: 909, cells removed: 1236
   round 1: 24 endpoints unproved, 16 counterexamples taken as patterns
   round 2: 3 endpoints unproved, 3 counterexamples taken as patterns
     eco_proof: Of those cells 6749 are proven and 0 are unproven. (45 s)

Cause
-----

The points themselves add 149 cells for both sub-banks, close to the specification's count of 127, but
they complete the change at only part of the endpoints. The base netlist shares its gates between the
first fragment's page check and the pair's page check and page selection (the inverted valid bits of
the page map feed both), and it folds the accept term of C4 into multi-input gates of the forwarding,
the allocation mask and the raise of the outstanding-word counts. A load move there mends one cone and
breaks the other, so it is refused, and copying the shared gate one level up did not separate them. 678
endpoints were left unequal. Of those, the forwarded page map and strip bits of the loops' inputs, the
egress requests and the allocation masks were mended by rebuilding 55 named port bits from the new
netlist (104 cells), and the rest, chiefly 112 bits of ``raise_words``, the pages taken and the
no-pages flags, took the new netlist's cones down to nets that the patched netlist already carries
(868 cells). The count is therefore 1,121 cells added before repair, against the specification's 150,
and a patch within 150 needs the page selection and the count raise to be split by hand in the base
netlist's own structure, which the generator does not do.

Placement and repair
--------------------

The stage (``flow/scripts/eco_patch.tcl``) applied the edits to the routed base, placed each new cell at
the mean of the pins it connects to and legalized with every unchanged cell LOCKED. Repair was held to
the new cells and the cells on the 1,969 touched nets. The new cells open the page checks to the key
compare and to the copied cones, and the worst path before repair ran 645 ps late. Setup repair
without buffering ahead of held loads (``-sequence vt_swap,sizeup,swap,buffer``, since buffer
insertion ahead of a held load stops with RSZ-3006) added 293 buffers and resized 330 cells. Hold
repair stopped at the first held load (RSZ-3009).

.. code-block:: text

   eco edits: 1121 cells added, 1969 nets touched, 1236 nets emptied
   setup at SS after the edits: -645.3 ps
       0* |  ... |   -246.820 |    -9912.1 |   -12514.1 |    157 | g_subbank\[1\].u_pipeline/s3_all_no_pages$_DFF_P_/D
   hold repair stopped: RSZ-3009
   eco cells: added 1414 removed 1236 resized 330 moved 46
   nets routed again: 2884

The 46 moved cells are resized ones that legalization shifted. No flop was added, so the scan listing is
the base's, and ``make scan-shift-eco ECO_SCAN_STAGE=6_1_patch_placed`` shifts all 8 chains of 756 and
757 flops through the placed patch.

Routing
-------

The stage destroyed the wires of the 2,884 touched nets, routed them globally as an increment (with
congestion left) and ran the detailed router, which waited until 12 GB of the machine were free. It
ended clean in 37 minutes on 4 threads, and the final stage filled, wrote the views and extracted the
database.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7073.
   [INFO DRT-0199]   Number of violations = 669.
   [INFO DRT-0199]   Number of violations = 493.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.

On the extracted wires the worst path runs from the SRAM's read data of sub-bank 0 through the key
compare, whose last gate drives 44 loads, into the new page mask and the copied page count and page
selection, and ends at ``s3_taken`` 333.7 ps late. The specification's Implementation section foresaw
this: the page mask puts the key compare in series with the page selection, and it closes only if the
48-bit compare is made faster, which held repair does not do.

.. code-block:: text

    239.8  512.4 ^ g_subbank[0].u_pipeline/u_ram_low/u_macro/rd_out[2] (ram_1r1w_128x64)
    97.5  924.8 v g_subbank[0].u_pipeline/_8404_/Y (OA211x2_ASAP7_75t_L)
    35.9 1042.0 ^ eco_reclaim_96/Y (AND2x4_ASAP7_75t_L)
    47.3 1147.1 v eco_reclaim_820/Y (MAJx2_ASAP7_75t_L)
    80.1 1397.9 ^ eco_reclaim_1161/Y (AO221x1_ASAP7_75t_L)
         1408.2 ^ g_subbank[0].u_pipeline/s3_taken[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -333.7   slack (VIOLATED)

Figures
-------

=========================  ==========================  ===========================  ===========================
figure                     base (context-eco-1)        context-reclaim-1 (placed)   context-reclaim-2
=========================  ==========================  ===========================  ===========================
cells added                                            4,065                        1,414 (1,121 patch, 293 repair)
cells moved                                            76                           46
cells added and moved                                  4,141 (specification: 150)   1,460 (specification: 150)
cells resized                                          322                          330
cells removed                                          4,431                        1,236
patched netlist proved                                 6,717 endpoints              6,749 endpoints
setup at SS, flow          -0.4 ps                     -241.0 ps, TNS -7.16 ns      -246.1 ps, TNS -11.72 ns
hold at FF, flow           +2.1 ps                     +2.1 ps                      -12.8 ps
setup at SS, routed                                    not routed                   -333.7 ps, TNS -28.11 ns
hold at FF, routed                                     not routed                   +2.4 ps
router markers             0                           not routed                   0
=========================  ==========================  ===========================  ===========================

Sign-off
--------

``signoff run signoff/frx_context.toml -D variant=eco -D eco_stage=6_1_patch_placed`` judged the placed
patch in 20 minutes on 4 cores. Equivalence passes on it, as do the bench, coverage, mutants, gate-level
simulation, design, size, structure, crossings, frozen, placement, macros and grid. The goal fails at
1,460 cells added and moved against 150. Every timing check stops on the parasitics of the unrouted
database (STA-1670), and routing, power, IR drop, DRC and LVS have no routed database or GDS to judge.

=============  =======  ===================================================================
check          verdict  figure
=============  =======  ===================================================================
equiv          pass     6 of 6 items, against the resynthesized netlist and the patched RTL
bench          pass     15 of 15 items, sustained 5.298 descriptors a cycle
gatesim        pass     24 of 24 runs
coverage       pass
mutants        pass
frozen         pass     ports, pins, pin order, outline and clock tree
placement      pass     4 of 4 items
goals          open     1,460 cells added and moved against 150
routing        open     2,241 of 34,278 signal nets open on the placed patch
timing         error    parasitics of the unrouted database (STA-1670)
power, ir      error    the activity bench did not build on the placed patch
drc, lvs       error    no final.gds
record         error    no row of runs/signoff.csv for a placed patch
=============  =======  ===================================================================

The routed database was then judged in full with ``signoff run signoff/frx_context.toml -D variant=eco``
on 4 cores. Routing, DRC, LVS, equivalence, IR drop, power, the bench, parasitics, every corner, clocks, the
SDC checks and hold pass. Setup fails at SS by 333.7 ps on 434 of 12,446 endpoints (TNS -28.02 ns),
at TT by 40.4 ps, and the port budget of ``pull_ret_data`` by 37.9 ps. The slew limit of 0.32 ns is
broken at 40 pins at SS, worst 0.542 ns at a new cell, since hold repair stopped and no repair ran after
routing. The pending rows of the ECO revision take these figures, the routing row goes, and a row for
the slew misses is added.

=============  =======  ===================================================================
check          verdict  figure (routed database)
=============  =======  ===================================================================
equiv          pass     6 of 6 items
routing        pass     5 of 6 items; the sixth was the stale pending row, now removed
lvs            pass     7 of 7 items
drc            pass     3 of 3 items
frozen         pass     ports, pins, pin order, outline and clock tree
ir, power      pass
bench          pass     15 of 15 items
coverage, rtl  pass
gatesim        pass     24 of 24 runs
slack          open     setup at SS -333.7 ps (434 endpoints), TT -40.4 ps, port -37.9 ps
electrical     fail     slew over 0.32 ns at 40 pins at SS, worst 0.542 ns
mutants        pass     2 of 2 items
goals          open     1,460 cells added and moved against 150
record         error    runs/signoff.csv has no row for frx_context-eco, since no run with --record
=============  =======  ===================================================================

The verdict was SIGNOFF FAIL, with 24 checks passed, routing, electrical and record failed, and slack
and goals open. With the pending rows as now committed, routing passes and electrical is open. Not run:
the sign-off again on the new pending rows or with ``--record``, the ECO revision's views, the top on
them and the hand-off views. The generator was last run end to end before its final clean-up, which
draws the padding of the counterexample patterns from a seeded source, and the stages were started with
the environment of mk/eco.mk by hand, so ``make eco`` has not been run from a clean checkout.
