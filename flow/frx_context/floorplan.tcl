# floorplan
# the first synthesis came to 4,700 um2 of cells, so the partition is widened from 68 um to keep the die near 1.7:1
set utilization 0.54
set core_width 78.30
set core_margin 0.54

# macros
# each sub-bank's pair is stacked in a north corner with its pins toward the centre, 1.08 um apart: abutted,
# their m4 obstructions met and the router left two spacing markers at the seam (context-route-2)
set macro_groups {
  {cells g_subbank*0*u_pipeline/u_ram_* corner nw direction down inset 0 gap 1.08 orient MY}
  {cells g_subbank*1*u_pipeline/u_ram_* corner ne direction down inset 0 gap 1.08 orient R0}
}
set macro_halo {1.08 0.54}
set pin_keepout_masters ram_1r1w_128x64
set pin_keepout_width 3.24
set pin_keepout_density 50

# pins
# sub-bank lanes under their own pipeline, shared traffic between them, the gather's lanes east of the middle
set clock_pin {clk bottom M5}
set pin_groups {
  {edge bottom span {0.02 0.30} pins {req_valid[0] req_credit[0] pull_ret_valid[0] req_data[0:107] pull_ret_data[0:56]}}
  {edge bottom span {0.70 0.98} pins {req_valid[1] req_credit[1] pull_ret_valid[1] req_data[108:215] pull_ret_data[57:113]}}
  {edge bottom span {0.30 0.50} pins {rst_n scan_* cfg_* time_tick cpl_* pages_used*}}
  {edge bottom span {0.50 0.70} pins {egr_* landed_* page_*}}
}
set pin_layers_horizontal M4
set pin_layers_vertical M5
set pin_min_distance 0.048
set pin_corner_avoidance 1.0

# power grid
# pins on the m5 straps; the top lands on them from m8
# the straps stand at the platform's 10.8 um pitch: at 4.32 um the m2-to-m5 via stacks on every rail took
# m3 and m4 tracks every 4.32 um, and the detailed router was left with 995 violations, mostly m2
# end-of-line keep-outs and m3 spacing beside those stacks (context-route-1)
set pdn_pin_layers M5
set pdn_straps {
  {M5 0.12 0.072 10.8 0.3}
}
set pdn_connects {
  {M1 M2}
  {M2 M5}
}
set pdn_macro_grids {
  {name sram masters ram_1r1w_128x64 halo {0.54 0.54 0.54 0.54} straps {} connects {{M4 M5}}}
}

# placement
set max_routing_layer M5
set routing_adjustment 0.25
set place_density 0.68
set place_repair_timing 1
# sign-off asks for a buffer at every port that switches; put in at placement, where repair can still
# move them and their loads (a buffer put at the pin by the ECO stage cost cfg_timeout 64.5 ps)
set place_buffer_ports 1
# c3 merge stage of each sub-bank, and room left beside it for the timeout reclaim
set eco_merge_stages {g_subbank*0*u_pipeline/u_loop/* g_subbank*1*u_pipeline/u_loop/*}
set eco_reserve {5.4 4.32}
