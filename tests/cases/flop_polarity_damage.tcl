set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# first complemented flop of the list
set file [open $::env(COMPLEMENTED)]
set target [lindex [split [string trim [read $file]] \n] 0]
close $file
set flop NULL
foreach inst [$block getInsts] {
  if {[regsub -all {\\(.)} [$inst getName] {\1}] eq $target} {
    set flop $inst
  }
}
if {$flop eq "NULL"} {
  error "damage: $target is not in the netlist"
}

# an inverter in front of its D pin, as if the flop took its old input
set data [$flop findITerm D]
set net [$data getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] damage_inverter]
set wire [odb::dbNet_create $block damage_net]
$data disconnect
$data connect $wire
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $wire
puts "damage: inverted the D input of $target"

write_verilog $::env(DAMAGED)
