top-ir-1: the top's power grid against its static drop
======================================================

The last full sign-off of the top (top-route-1) read 3.74% on VDD and 3.73% on VSS against the top's
2.0% share, worst at clkbuf_leaf_107_clk (64.0, 11.1) and at the tree's root clkbuf_0_clk (214.4,
115.6), with 15 to 18 mV along the middle band's south edge. This run finds which part of the grid
carries the drop and sets the grid from that. It was an analysis outside the flow: no stage was run
again and no sign-off was run on the new grid.

Method
------

The VDD and VSS special wiring was stripped from copies of top-route-2's placed database
(3_place.odb) and of top-route-1's routed one (final.odb), and flow/scripts/pdn.tcl was run on them
with each candidate's settings. OpenROAD's analyze_power_grid then solved each rail at 0.7 V from a
voltage source file that holds the bump points of scripts/bump_sources.tcl (1.6 um square, on M9),
with the platform's resistances for M1 to M7 and the vias and set_layer_rc values of 8.4e-3 and 8.9e-3
for M8 and M9. Instance power came from OpenROAD's own report with the typical libraries and
constraints/frx_top_func.sdc, in one of three ways:

- uniform: 0.1 transitions a cycle on every net (304 mW on the placed top, 326 mW on top-route-1);
- clock only: data nets held still, so that the flops' clock pins and the tree draw the power
  (53.4 mW on top-route-1, 64.6 mW with its extracted parasitics read);
- point load: 1 mW in each of the two buffers where sign-off found its worst drops, every other cell
  at leakage only, which gives the grid's own resistance under a single cell.

A static solve is linear in the currents, so the first two are scaled to the 17.5 mW of top-route-1's
sign-off power and read in mV at that total; percentages are of 0.7 V.

Calibration
-----------

On top-route-1's own database and grid, with the bump points of its sign-off configuration, the method
reads as follows:

.. code-block:: text

   power model (scaled to 17.5 mW)   VDD worst                        VSS worst
   uniform                           17.1 mV (2.44%) middle band      12.1 mV (1.74%) east band
   clock only                        18.9 mV (2.70%) (148.4, 81.8)    13.7 mV (1.96%) (40.9, 192.2)
   clock only, extracted wires       19.0 mV (2.72%)                  25.3 mV (3.61%) east band *
   sign-off                          26.2 mV (3.74%) (64.0, 11.1)     26.1 mV (3.73%) (214.4, 115.6)

   * with the bump points of the 40-um lattice only (see Bumps)

Along the middle band's south edge the method gives 17 to 19 mV, as sign-off did. At the two buffers
it reads 6.7 mV (clkbuf_leaf_107_clk, VDD) and 12.5 mV (clkbuf_0_clk, VSS) in the clock-only run,
against sign-off's 26 mV, so sign-off's own instance power puts more current into those buffers than
any of these models; the 17.5 mW total of top-route-1 and the 253.9 mW of top-route-3 were not
reconciled either. Mesh figures below are therefore comparisons, and the point-load figures are what
decides the hot spots.

Cause
-----

Each layer group in turn was given a near-zero resistance on the current grid (placed database,
uniform power, VDD at 304 mW before scaling):

.. code-block:: text

   ideal layers      none   M1,M2   V1-V4   M5    V5-V7   M6,M7   M8    V8    M9
   worst drop, mV    323    215     219     67    302     321     311   322   323

The M5 straps carry most of the drop: 0.12 um wide, they run 20 um from the midpoint between two m8
rows of a rail, and 34 um from the middle band's south edge up to the VDD row at y = 111.36, since
the VDD row below (71.36) lies over the gather and is cut there. The rails and their M2-to-M5 stacks
come next, and under a single cell they decide the drop, as the point-load figures below show. M8 and
M9 account for 4% at most, and the M5-to-M8 stacks for 7%, so neither more bumps over the gather nor
more cuts would help.

Candidates
----------

Figures are worst per rail at 17.5 mW: on the placed database with uniform power (mesh), on
top-route-1's database with clock-only power (clock), and the point load at clkbuf_leaf_107_clk and
clkbuf_0_clk on top-route-1's database (VDD, mV per mW). The last column counts the M5-to-M8 stacks in
the west, middle and east bands.

.. code-block:: text

   candidate                              mesh VDD  mesh VSS  clock VDD  clock VSS  leaf_107  root   stacks
   current grid                           2.66%     2.02% *   2.72%      3.61%      121.9     100.3  194
   M8 at 20 um a rail, everywhere         0.90%     4.21%     not run    not run    not run   not run  421
   M8 over the gather                     not run   not run   not run    not run    not run   not run  194
   M5 0.312 um at 10.8, three extra M8    0.79%     0.77%     0.93%      1.04%      91.0      89.5   289
   rows, M9 from 3 um
   M5 0.216 um at 5.4, three extra M8     0.66%     0.65%     0.83%      0.73%      52.4      39.8   560
   rows, M9 from 3 um (this grid)

   * with the three VSS bump points at x = 436.8 that the lattice now leaves out (see Bumps);
     the clock column of the current grid is read with extracted wires and lattice bumps only

- M8 at a 20-um pitch doubles the M5-to-M8 stacks over the contexts too (497 against 249), where the
  crossbar's lanes use M6 and M7. Giving the contexts' macro grid its own M8 at 40 um keeps them, but
  pdngen then cuts the core rows at each context and trims the pieces over the channels back to the M5
  straps, so the channels lose their M8. Neither was taken.
- M8 straps in the gather's macro grid with an M8-to-M9 connect: pdngen puts no via where a stack from
  the gather's M6 pins would meet the other rail's M8 strap (no VDD-to-VSS overlap on M6, M7 or M8),
  but that drops 51 of the gather's 238 M6-to-M9 stacks, and each strap ends at its last M9 crossing,
  so it does not join the bands' rows. With M8 and M9 at 4% of the drop it was not analysed further.
- More cuts in the M5-to-M8 stacks are bounded by the V5-V7 figure (7%), and the deck's pad rules
  already fix them at seven rows.
- Wider M5 straps at 10.8 um with the extra M8 rows take the mesh drop down as far as the chosen grid,
  but not the drop under a single cell, which stays on the rail and its stacks. If sign-off's excess
  at the two buffers (19.5 mV and 13.6 mV over the clock-only figures) is their own current, that is
  0.16 mW in clkbuf_leaf_107_clk and 0.12 mW in clkbuf_0_clk, and sign-off would read about 16.3 mV
  (2.3%) and 13.7 mV (2.0%) there with 0.312-um straps at 10.8 um, against about 9.6 mV (1.4%) and
  7.1 mV (1.0%) with 0.216-um straps at 5.4 um. The second estimate takes the root's VSS point load as
  equal to its VDD one, since that run was stopped.

The grid
--------

The core grid keeps M8 and M9 at the 40-um bump pitch and changes three things:

- the M5 straps in the bands are 0.216 um wide at 5.4 um, so that no cell is more than 2.7 um of rail
  from a strap of its rail, and each M2-to-M5 stack has a wider crossing than on a 0.12-um strap;
- three M8 rows of one rail each stand off the bump rows: VDD at y = 5.36 under the bands' south end,
  VDD at 81.36 along the middle band's south edge and VSS at 121.36 along its north edge;
- the M9 straps start 3 um in rather than 10, so that the east band (x > 423) holds both rails.

The partitions are unchanged: their macro grids and the stacks into the contexts and into the gather
(238) stay as they were, and pdn.tcl only gained the option of passing further add_pdn_stripe options on a strap,
which the partitions' settings do not use. pdngen reported nothing beyond its usual grid insertions,
and check_power_grid found every shape connected on both rails.

Bumps
-----

With the M9 straps at 10 um the east band had no VSS strap, and pdngen added one at x = 436.04 up to
y = 92.96. The bump script made bumps of its crossings at x = 436.8 and 437.6, 25 um from the VSS column
at 412.2, which is denser than the 40-um grid; without them the east band's VSS read 3.61% (clock-only
with extracted wires, above). The script now keeps only the crossings on each rail's 40-um lattice,
chosen as the one that holds most crossings, so the extra M8 rows and pdngen's added straps carry no
bumps. With the new grid each rail has bumps every 40 um in both directions: VDD at x = 25.16 + 40i
(50 points), VSS at x = 5.16 + 40i (66 points), on the same rows as before.

Routing cost
------------

The grid has no straps on M6 or M7; it takes their tracks only at the M5-to-M8 stacks in the bands.
There are 560 of them against 194: west 224 (91), middle 256 (64), east 80 (39). Each stack's M6 pad
is 0.522 um tall and blocks 9 M6 tracks, as before, and its M7 pad, 0.188 um wide, blocks 4 M7 tracks
(1 with the 0.12-um straps). A column of stacks across the middle band holds 4 of them (2 before), 36
of its 730 M6 tracks against 18, and such columns stand every 5.4 um rather than 10.8; along an M8
row the stacks take 8 of every 169 M7 tracks (1 before). The M5 straps take about 28 of the 225 M5
tracks in 10.8 um (about 10 before). Over the contexts and the gather nothing changes, and the
channels between the contexts gain 14 stacks. The next placement and routing of the top will show
whether the middle band's M6 overflow (467 to 749 tracks from top-route-1 to top-route-3) grows.

Placement trial
---------------

The new grid above, not taken into the flow, was run from the pdn stage on
top-place-12's pin database, with the flow of commit 94b1f91 otherwise, at four threads beside
top-route-4's detailed route. Its global placement ran 38 routability passes in 62 minutes without
converging (overflow still 0.57 at iteration 14,770) and was stopped; top-place-12, on the old grid,
converged after 19 passes in 16 minutes. The placer's routing estimate reads the wider M5 straps and the
new stacks as lost tracks in the bands, so this grid does not stand as it is: the M5 width or pitch has to
give back tracks, or the M8 rows carry more of the current, before it can be placed.

Not run
-------

No routing and no sign-off were run on the new grid, so the bands' placement, routing and DRC with
the wider M5 straps and the new stacks, and sign-off's own IR figure, are still to come. The point-load
run of the chosen grid on VSS was stopped before it finished, and no candidate's M3 and M4 cost was
measured. Both partitions' currents were left out, as in sign-off, where their Liberty views carry no
power, although the top's M8 and M9 carry them in silicon. The difference between the 17.5 mW and 253.9 mW of sign-off's two power runs is not traced: at the 304 mW
of OpenROAD's uniform report the chosen grid reads 80.0 mV (11.4%) on VDD and 78.7 mV (11.2%) on VSS,
so a sign-off power near that figure would fail any grid fed at this bump pitch.
