set input_db $::env(DB)
source $::env(FLOW_DIR)/scripts/open.tcl

# the placed level has no tree yet, so a plain one is built here to damage
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
repair_clock_nets
detailed_placement
write_db $::env(TREE_DB)

# the leaf buffer with the most flops becomes the weakest delay cell
set block [ord::get_db_block]
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set flops 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > $most} {
    set most $flops
    set leaf $inst
  }
}
if {$leaf eq ""} {
  error "no clock buffer drives a flop"
}
puts "slowed [$leaf getName] ([[$leaf getMaster] getName], $most flops) to HB1xp67_ASAP7_75t_L"
$leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
write_db $::env(DAMAGED_DB)
