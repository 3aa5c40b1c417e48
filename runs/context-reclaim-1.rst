context-reclaim-1: the reclaim ECO on the routed context partition
==================================================================

The ECO revision of ``frx_context`` was built from the RTL patch of commit 7e4bc23 and the bench patch
of commit 2553f75, applied by ``make eco`` to a copy of the sources. Synthesis with the base's settings
gave 29,294 cells against the base's 29,536 and no new flop. The functional ECO stage
(``flow/scripts/eco_functional.tcl``) then ran on the signed-off database of context-eco-1.

The stage compares the resynthesized netlist with the database point by point: every register and
macro input, every output port, and the 3,838 signals that both netlists name. Of the 10,555 points,
2,975 changed on their whole cones down to the registers and 980 on the cones cut at the 1,040 named
signals whose function changed. The other points that differ in structure were proved equal by
yosys. Of the 980 changed points, 572 kept their gate with new nets on the inputs that differ, 122
named signals were given a new driver, and the rest were moved onto copies of the new netlist's cones.
Before placement, all 6,717 endpoints of the patched database were proved equal to the resynthesized
netlist.

.. code-block:: text

   points: 10555 in the new netlist, 980 changed
   changed points mended in place: 572, named signals given a new driver: 122
   cells added: 3559, of them 0 flops; cells swept: 4434
   patched endpoints proved equal to the new netlist: 6717
   [INFO RSZ-0094] Found 987 endpoints with setup violations.
       0* | ... | -825.884 | -67468.9 | -183987.7 | 987 | g_subbank\[1\].u_pipeline/s3_first_no_pages$_DFF_P_/D
    final | ... | -241.045 |  -7030.5 |   -7159.0 | 122 | g_subbank\[1\].u_pipeline/s3_all_no_pages$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Cause
-----

The patch is 27 times the specification's 150 cells. Resynthesis maps the two pipelines and their loops
afresh, so most of the new netlist's gates have no structural twin in the base database, and the
reviewed ECO specification already needs more than 150 cells for a minimal patch (its finding 1). The
change to ``accept`` reaches ``s3_final``, which the base netlist merged into the forwarding logic of
``context_old``; the loop behind it cannot be cut at a shared signal there and is copied from the new
netlist. The copied gates come at the sizes synthesis gave them, and setup at SS fell to -825.9 ps
before repair and -241.0 ps after it (122 endpoints), on the page checks of the loop
(``s3_first_no_pages``, then ``s3_all_no_pages``). Repair was held to the cells that the edits touched.
Timed again on placement estimates, the worst path starts at the SRAM's read data of sub-bank 1, passes
two base gates, 16 copied gates and two repair buffers, and ends at
``s3_all_no_pages`` 253 ps late; 1,859 of the 3,365 cell outputs along the 200 worst paths belong to new cells.

.. code-block:: text

   239.8  540.4 ^ g_subbank[1].u_pipeline/u_ram_low/u_macro/rd_out[2]
    57.0  691.9 v g_subbank[1].u_pipeline/eco_cell_2935/Y
    16.8 1001.6 v g_subbank[1].u_pipeline/u_loop/eco_cell_3087/Y
    27.4 1365.6 v g_subbank[1].u_pipeline/u_loop/eco_cell_3071/Y
         1367.0 v g_subbank[1].u_pipeline/s3_all_no_pages$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
  -253.0   slack (VIOLATED)

The detailed route did not end within the session. On the first version of the RTL patch (commit
186ec41, 3,647 cells added) the router re-routed 6,695 nets and left 40,981 violations after its first
pass and 30,775 at 40% of its second, at about 25 minutes a pass. It was stopped there, and the runs on
the later patch were stopped once the placed database was written.

Figures
-------

=========================  ===========  ===========================
figure                     base         ECO revision (placed)
=========================  ===========  ===========================
cells added                             4,065
cells removed                           4,431
cells resized                           322
cells moved                             76
cells added and moved                   4,141 (specification: 150)
setup at SS, flow          -0.4 ps      -241.0 ps, TNS -7.16 ns
hold at FF, flow           +2.1 ps      +2.1 ps
router markers             0            not routed
=========================  ===========  ===========================

Sign-off
--------

``signoff run signoff/frx_context.toml -D variant=eco -D eco_stage=6_1_functional_placed`` judged the
placed patch on the checks that need no routed layout, in 26 minutes on 3 cores. It fails on the
cell-count goal alone:

=============  =======  ==========================================================================
check          verdict  figure
=============  =======  ==========================================================================
lock           pass
design         pass     the patched sources in build/eco/src
bench          pass     12 runs on the ECO revision's RTL and bench; sustained 5.298 descriptors a cycle
coverage       pass     lines 98.9%, branches 98.4%
mutants        pass     93.3% of 30, 85% of 20 in control
gatesim        pass     24 runs on the synthesized and the patched netlists
size           pass     29,294 synthesized cells
equiv          pass     6,055 registers, 324 macro inputs and every output against the new netlist
rtl            pass     against the patched RTL
structure      pass
crossings      pass
frozen         pass     ports, pins, pin order, outline and clock tree as in context-eco-1
placement      pass     33,205 placed cells, 4,946.5 um2 of cells, 59.0% utilization
macros         pass
grid           pass
goals          fail     4,141 cells added and moved against 150
=============  =======  ==========================================================================

Routing, antennas, power, IR drop, DRC, LVS and every timing check were not run, since there is no
routed ECO database, nor were the views, the top on them, or the top's sign-off. ``make scan-shift-eco
ECO_SCAN_STAGE=6_1_functional_placed`` shifts all 8 chains of 756 and 757 flops through the placed
patch; the ECO revision adds no flop, so its listing is the base's.
