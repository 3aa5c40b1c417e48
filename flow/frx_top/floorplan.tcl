# floorplan
# context row on the north, u_context_0 at the west; gather on the south between the bands
# the top's own cells are mostly flops (10,165 um2 at the first synthesis, 1,828 of it in the east band), so
# the bands are sized from that area, west at 50% and east at 30% over the full core height. At the height of
# the partitions alone (129.06 + 10 + 71.55 um) the bands come to 79 and 29 um and the die to 2.1:1, so the
# core is raised until the die is 1.7:1 (255.15 um, bands 65.4 and 23.9 um). The extra height lies between the
# row and the gather as a middle band of 54.5 um, which holds the pull returns beside the partitions' south
# pins, so it is a logic band and not a plain channel.
set partition_row u_context_*
set south_partition u_gather
set channel 10.0
set core_margin 2.16
set aspect_ratio 1.7
# the outline is frozen at RTL freeze (452.30 x 266.49 um, at most 120,600 um2 by the specification's goal):
# the skid registers of the pull ports took the outline from the cell area to 455.33 x 268.11 um
# (top-route-9's first placement)
set frozen_die {452.30 266.49}
set west_band_min 33.0
set west_band_utilization 0.50
set east_band_min 8.0
set east_band_utilization 0.30
# egress buffer and completion buffers, registered next to the east pins
set east_band_cells {u_egress_port/* g_completion*u_completion_port/*}

# macros
set macro_groups {
  {cells u_context_* corner nw direction east inset west_band_um gap 10.0 orient R0}
  {cells u_gather corner sw direction east inset west_band_um gap 0 orient R0}
}
set macro_halo {1.08 1.08}
# the gather has pins on m4 and m6, whose tracks coincide every 0.192 um
set macro_track_y 0.192
set pin_keepout_masters {}
set pin_keepout_width 0
set pin_keepout_density 0

# pull port registers
# the pull port registers stand at their pins, and each skid register beside its pull register: pull_ready
# reaches only these, and the handle queue is read on registered state. The pull register loaded on an
# enable from pull_ready and stood by the handle queue, up to 228 um from its pins, and the pull_ready path
# to it missed by 332.4 ps at global route (top-route-8); behind a clock gate, the gate's enable had missed
# by 245.4 ps (top-route-6).
set pin_registers {g_pull*u_pull_issue/pull_data* g_pull*u_pull_issue/pull_valid*}
set pin_companions {{g_pull*u_pull_issue/skid_data* skid_data pull_data}}

# pins
# every south pin lies under the west band, because global routing finds no vertical track over the gather
# (top-grt-1): scan and reset nets from pins under the gather overflowed 6,125 gcells there. The stitch
# pairs chains with ports from west to east, so the five easternmost chains, which hold the east band's port
# buffers, get ports under the east band, as do the chains of u_context_2 and u_context_3, whose scan
# outputs missed by up to 33.5 ps from the west band (top-place-6).
# the clock pin faces the gather's clock pin on m7, which the gather leaves free, so that the clock crosses
# the gather to the middle of the die as the plan has it. At the west end of the south edge its path to the
# tree's root at the die's centre took 193 ps at SS, and the top's registers arrived at up to 970 ps
# (top-route-1).
set clock_pin {clk bottom M7 u_gather}
set pin_groups {
  {edge left span {0.02 0.98} pins {desc_* pay_* pull_*}}
  {edge right span {0.02 0.98} pins {egr_* cpl_*}}
  {edge bottom span {0.01 0.09} pins {s_axil_* axil_clk_out}}
  {edge bottom span {0.10 0.145} pins {rst_n test_mode scan_en scan_in[0:18] scan_out[0:18] scan_in[24:39] scan_out[24:39]
    scan_in[56:65] scan_out[56:65]}}
  {edge bottom span {0.94 0.99} pins {scan_in[19:23] scan_out[19:23] scan_in[40:55] scan_out[40:55]}}
}
# the west pins are spread evenly over their edge, in the order that placement gave them
set pin_spread_edges left
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical M5
set pin_min_distance 0.048
set pin_corner_avoidance 2.0

# power grid
# m8 and m9 mesh fed at bumps on a 40 um pitch; m6 and m7 only carry vias into the partitions
# m5 straps in the bands at the platform's 10.8 um pitch, as in the partitions, to keep the m2-to-m5 via
# stacks off the bands' m3 and m4
set pdn_pin_layers M9
set pdn_straps {
  {M5 0.12 0.072 10.8 0.3}
  {M8 1.6 18.4 40.0 10.0}
  {M9 1.6 18.4 40.0 10.0}
}
# a via stack is as wide as the crossing of its straps, and the deck allows m6 pads 640 nm tall and m7 pads
# 640 nm wide: stacks from m5 under a 1.6-um m8 strap had m6 pads of 1.536 um (M6.W.2) and stacks from the
# gather's m6 pins under a 1.6-um m9 strap m7 pads of 1.542 um (M7.W.2) (top-route-1). Seven rows of cuts
# make the m6 pad 0.522 um tall and four columns the m7 pad 0.630 um wide.
set pdn_connects {
  {M1 M2}
  {M2 M5}
  {M5 M8 0.078 {-max_rows 7}}
  {M8 M9 0.114}
}
set pdn_macro_grids {
  {name context masters frx_context halo {0 0 0 0} straps {} connects {{M5 M8 0.078 {-max_rows 7}}}}
  {name gather masters frx_gather halo {0 0 0 0} straps {} connects {{M6 M9 0.114 {-max_columns 4}}}}
}

# clock tree
# the clock pin is drawn across the gather as the tree's trunk: routed over it, the clock net stepped
# through m6 onto the gather's supply pins 18 times (top-route-3)
set clock_trunk {clk u_gather}
# designed tree: the builder's tree took five levels to its leaves and a gate's own subtree up to 185 ps more,
# so the top's registers spread over 235 ps (top-route-4). Every register is now one clock gate or leaf
# buffer below a tap, one tap below a branch and one branch below a line from the root (top-cts-8).
# gate clones of x5 drive at most 16 registers within 45 um: an x3 with 30 gave 116.6 ps of clock slew at
# TT, and an x8 loaded its taps to 128.6 ps
set clock_gate_cell ICGx5_ASAP7_75t_R
set tree_leaf_gated {16 45.0}
set tree_leaf_free {30 60.0}
set tree_tap_gated {12 60.0}
set tree_tap_free {16 60.0}
set tree_branch {6 120.0}
# lines of 150 um stages read the same as 80 um at placement, but on global-route parasitics some of their
# branches came out up to 75 ps later than placed and others not at all, which spread the registers over
# 124.7 ps against 77.2 ps at 80 um
set tree_line_um 80.0
# the root drives every line head beside it, 37 in all
set tree_root_cell BUFx24_ASAP7_75t_L
# latency of each partition's own tree, midway through its registers' arrivals at the slow corner
# (context-route-4: 228.7 to 262.4 ps, gather-route-5: 297.8 to 367.1 ps), so that the top's tree clocks each
# partition pin that much early. The gather's 368 ps of gather-eco-1 left the rebuilt gather 35 ps early in
# top-route-6.
set partition_clock_latency {frx_context 246 frx_gather 332}

# scan chains follow the clock leaves once the tree is built
set scan_reorder 1

# scan shift
# the functional constraints give the AXI4-Lite ports input delays against a reference pin, which a later
# read of the shift constraints cannot replace in the same session, so hold in shift is left to the chain
# hops' functional hold checks here
set shift_in_session 0

# hold between the core clock and the divided one is left to sign-off, one corner at a time: with both
# corners loaded, axil_clk took the fast corner's latency at the slow one, hold read -246.9 ps on the
# chain hops between the two domains, and repair resized 15,572 cells without mending it (top-cts-2)
set repair_hold_exclusions {clk axil_clk axil_clk clk}

# placement
set max_routing_layer M7
set routing_adjustment 0.25
# over the partitions m6 and m7 carry only the top's lanes and the vias to their grids, so they keep more of
# their tracks; at 0.25 the crossbar's lanes over u_context_0 overflowed by 1,161 tracks of m6 (top-grt-4)
set layer_adjustments {M6-M7 0.10}
set place_density 0.50
# the repair after global route put two repeaters of g_pull[1]'s long wires where no free site lay within
# 500 sites and 100 rows, and legalisation stopped (DPL-0036, top-grt-10); a context partition is 520 rows tall
set legalize_displacement {1000 600}
set place_repair_timing 1
# sign-off asks for a buffer at every port that switches
set place_buffer_ports 1
set eco_merge_stages {}

# a clock gate whose enable comes back from an inverter farther than this gets an inverter of its own
set gate_enable_reach_um 40.0

# routing
# the global router's passes against overflow took 1.3 minutes each at first and 7 by the seventeenth,
# and the run was stopped there (top-cts-3); what five passes leave goes to the detailed router
set congestion_iterations 5
# the tree stage buffers the test enable, and the repair on global-route parasitics then routes the whole
# design again: with the test enable unbuffered that repair ran 25 minutes without finishing its first pass
# (top-grt-6), and no repair ran on the top between its tree stage and sign-off (top-route-1 to -3)
set tree_test_enable 1
set global_route_repair 1
set global_route_again 1
# setup and hold are repaired at the tree stage and after detailed routing only: repair_timing on global
# route parasitics did not finish a pass in 23 minutes (top-route-4)
set global_route_timing_repair 0
# the designed tree pads at every level and has none of the builder's pad chains that the balance on the
# first global route moves, so that balance is left out
set clock_rebalance 0
# the flow's antenna check ran 38 minutes on the top's global route without an end; the kit has no antenna
# rules, and sign-off checks the layout
set antenna_check 0
# the context partition was down to its last two markers by pass 16, and passes 17 to 64 cleared none (context-route-3)
set detail_route_iterations 20
