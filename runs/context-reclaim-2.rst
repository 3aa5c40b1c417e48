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
