# floorplan
# as wide as the context row: four 79.38 um partitions and three 10 um channels
set utilization 0.47
set core_margin 0.54
set core_width [expr {4 * 79.38 + 3 * 10.0 - 2 * $core_margin}]

# outline frozen at RTL freeze; the top's south row is drawn for it
set frozen_die {347.54 74.79}

# macros
# eight columns, group 0 on the north edge and group 1 on the south edge, pins west into the column's gap.
# A ninth gap at the east end holds the byte rotate and the egress registers, because with the last column
# flush against the east edge the egress pins crowded into the 28 um between its two macros. The west gap
# is 1.6 times the others, since it holds the word rotate, the payload registers with their hold buffers
# and the first column's registers, and global routing overflowed there when it was no wider (gather-route-1).
set macro_groups {
  {cells *u_group0/u_macro corner nw direction east inset 0 gap {spread 1.6} orient R0}
  {cells *u_group1/u_macro corner sw direction east inset 0 gap {spread 1.6} orient R0}
}
set macro_halo {1.08 0.54}
set pin_keepout_masters ram_1r1w_128x64
set pin_keepout_width 3.24
set pin_keepout_density 50

# pins
# payload in at the west end, egress out at the east end, partition traffic on the north edge
# each partition's lanes lie under the gather-facing pins of its context partition (0.50 to 0.70 of the
# context's width, at a pitch of 89.376 um on the gather's 347.544 um), so that the top joins them by
# straight m5 wires: with every north pin packed over the gather's own logic, the top's m6 overflowed by
# 5,777 along the gather's north edge (top-grt-2)
# reset and scan ports at the west end of the north edge, next to the top's west band that drives them: from
# the middle of the edge the top routed them straight across the gather and overflowed (top-grt-3)
set clock_pin {clk top M5}
set pin_groups {
  {edge left span {0.02 0.98} pins {in_*}}
  {edge right span {0.02 0.98} pins {out_*}}
  {edge top span {0.1142 0.1599} pins {egr_req_valid[0] egr_req_data[0:41] egr_done_valid[0] egr_done_overlap[0] egr_done_tag[0:7] landed_valid[0] landed_data[0:14] page_clear[0:7] page_drained[0:7]}}
  {edge top span {0.3714 0.4171} pins {egr_req_valid[1] egr_req_data[42:83] egr_done_valid[1] egr_done_overlap[1] egr_done_tag[8:15] landed_valid[1] landed_data[15:29] page_clear[8:15] page_drained[8:15]}}
  {edge top span {0.6286 0.6743} pins {egr_req_valid[2] egr_req_data[84:125] egr_done_valid[2] egr_done_overlap[2] egr_done_tag[16:23] landed_valid[2] landed_data[30:44] page_clear[16:23] page_drained[16:23]}}
  {edge top span {0.8858 0.9315} pins {egr_req_valid[3] egr_req_data[126:167] egr_done_valid[3] egr_done_overlap[3] egr_done_tag[24:31] landed_valid[3] landed_data[45:59] page_clear[24:31] page_drained[24:31]}}
  {edge top span {0.01 0.10} pins {rst_n scan_*}}
}
# the 604 ingress pins are spread evenly over the west edge: placed beside the rough placement's ingress
# logic they sat between y = 25 and 75 um, and global routing overflowed 762 gcells, 406 of them within
# 10 um of that edge's north half (gather-route-6)
set pin_spread_edges left
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical M5
set pin_min_distance 0.048
set pin_corner_avoidance 1.0

# power grid
# The m6 straps stay at 5.4 um: at 10.8 um they fed each column-2 SRAM over 7 pins a rail and the drop
# came to 2.52% against 1.0% (gather-route-2).
# The m5 straps run at a quarter of the SRAM column pitch (38.877 um), so that every column sees the same
# pattern: one pair 0.12 um outside each SRAM's west halo, one 0.13 um outside its east halo, and one in
# the middle of the channel. At the platform's 10.8 um pitch the pattern drifted from column to column.
# Column 2's group-1 SRAM got one pair 6 um from its west edge, so its 28 m4 rails fed 8.1 mA up one
# strap and through its five m5-to-m6 vias (1.36% on VDD, 1.40% on VSS, gather-eco-1). Where a pair fell
# inside a halo, which takes no via stack, the rails beside the SRAM were fed from 11 um away and a clock
# buffer there read 1.12%.
# Over each SRAM the core straps give way to four pairs of its own at 4.32 um, joined to its m4 pins and to
# the m6 straps.
set pdn_pin_layers M6
set pdn_straps {
  {M5 0.12 0.072 9.719 4.842}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}
set pdn_macro_grids {
  {name sram masters ram_1r1w_128x64 halo {0.54 0.54 0.54 0.54} straps {{M5 0.12 0.072 4.32 1.7}}
    connects {{M4 M5} {M5 M6}}}
}

# clock tree
# registers behind a clock gate may arrive at most this many ps ahead of the free-running ones
set clock_gate_lead 15
# gates, sram clock pins and leaves are brought within this many ps of the mean arrival at SS, late ones
# by one buffer less and early ones by delay buffers. The figure is a little under half of a BUFx4's
# 25.5 ps in a delay chain, so a group padded by whole steps ends no farther from the mean than this.
set clock_balance_ps 12

# placement
set max_routing_layer M6
set routing_adjustment 0.25
set place_density 0.60
set place_repair_timing 1
# sign-off asks for a buffer at every port that switches; put in at placement, where repair can still
# move them and their loads (a buffer put at the pin by the ECO stage cost cfg_timeout 64.5 ps)
set place_buffer_ports 1
set eco_merge_stages {}
