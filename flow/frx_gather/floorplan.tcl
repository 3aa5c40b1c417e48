# floorplan
# as wide as the context row: four 79.38 um partitions and three 10 um channels
set utilization 0.47
set core_margin 0.54
set core_width [expr {4 * 79.38 + 3 * 10.0 - 2 * $core_margin}]

# macros
# eight columns, group 0 on the north edge and group 1 on the south edge, pins west into the column's gap
set macro_groups {
  {cells *u_group0/u_macro corner nw direction east inset 0 gap even orient R0}
  {cells *u_group1/u_macro corner sw direction east inset 0 gap even orient R0}
}
set macro_halo {1.08 0.54}
set pin_keepout_masters ram_1r1w_128x64
set pin_keepout_width 3.24
set pin_keepout_density 50

# pins
# payload in at the west end, egress out at the east end, partition traffic on the north edge
set clock_pin {clk top M5}
set pin_groups {
  {edge left span {0.02 0.98} pins {in_*}}
  {edge right span {0.02 0.98} pins {out_*}}
  {edge top span {0.02 0.98} pins {rst_n scan_* egr_* landed_* page_*}}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical M5
set pin_min_distance 0.048
set pin_corner_avoidance 1.0

# power grid
set pdn_pin_layers M6
set pdn_straps {
  {M5 0.12 0.072 4.32 0.3}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}
set pdn_macro_grids {
  {name sram masters ram_1r1w_128x64 halo {0.54 0.54 0.54 0.54} straps {} connects {{M4 M5}}}
}

# placement
set max_routing_layer M6
set routing_adjustment 0.25
set place_density 0.60
set place_repair_timing 1
set eco_merge_stages {}
