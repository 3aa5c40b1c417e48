context-route-5: the context partition rebuilt on the current sources
======================================================================

The machine's build folder was empty again, so the context partition was built from synthesis to its
views with ``make final-frx_context views-frx_context THREADS=6`` on the sources of commit cfe4c66,
whose context RTL and flow equal those of context-route-4 (the floorplan script's frozen height applies
to the gather only, and the context's floorplan database came out byte for byte the same). Synthesis
to views took 1 hour 43 minutes beside the gather's runs.

Every stage repeats context-route-4: setup -0.4 ps and hold +2.1 ps in the final stage's own report,
33,564 cells, skew 33.7 ps at SS, 0 router markers. ``signoff run signoff/frx_context.toml --record``
gives SIGNOFF PASS (28 checks) with setup +0.8 ps and hold +2.1 ps, and the bench's cycle count as the
only figure that moved (11,650 against 8,218, from the workload's longer egress phase).
