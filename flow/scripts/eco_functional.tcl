set input_db $::env(BASE_DIR)/final.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells SDFH*]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
interp recursionlimit {} 100000
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# fill and the reserve beside the merge stages give way to the new cells
remove_fillers
lassign $eco_reserve reserve_width reserve_height
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && abs([ord::dbu_to_microns [$box getDX]] - $reserve_width) < 0.01 &&
      abs([ord::dbu_to_microns [$box getDY]] - $reserve_height) < 0.01} {
    odb::dbBlockage_destroy $blockage
    puts [format "eco reserve at (%.2f, %.2f) opened" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

# starting point
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# resynthesized netlist, in a database of its own
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_NETLIST)
set eco_block [[$eco_db getChip] getBlock]
puts "resynthesized netlist: [llength [$eco_block getInsts]] cells"

# every net of both netlists gets a structural key and a signature from random simulation. Register
# outputs, macro outputs and input ports are the leaves, with random words shared by name. Nets are
# matched by equal keys, or by equal signatures where the signature is balanced enough that a rarely
# active difference cannot pass for equality. A quarter of the patterns are uniform. In another quarter
# every leaf follows one common word, exactly or with a bit in 32 flipped, so that wide compares and
# decoders behind the registers switch too, and in the rest each leaf is 1 with a probability of 1/8,
# 1/32, 7/8 or 31/32, so that long conjunctions and disjunctions switch.
set patterns 4096
set mask [expr {(1 << $patterns) - 1}]
set quarter [expr {$patterns / 4}]
set eighth [expr {$patterns / 8}]
proc pattern_range {from count} {
  return [expr {((1 << $count) - 1) << $from}]
}
set regimes [list \
  uniform [pattern_range 0 $quarter] \
  common [pattern_range $quarter $eighth] \
  near [pattern_range [expr {$quarter + $eighth}] $eighth] \
  low8 [pattern_range [expr {2 * $quarter}] $eighth] \
  low32 [pattern_range [expr {2 * $quarter + $eighth}] $eighth] \
  high8 [pattern_range [expr {3 * $quarter}] $eighth] \
  high32 [pattern_range [expr {3 * $quarter + $eighth}] $eighth]]
set balance 32

# a multiplicative generator over the whole pattern word, folded so that every bit sees the high ones
set state 0
set multiplier 1
foreach part {0x9e3779b97f4a7c15 0xbf58476d1ce4e5b9 0x94d049bb133111eb 0xd6e8feb86659fd93} {
  for {set shift 0} {$shift < $patterns} {incr shift 256} {
    set multiplier [expr {($multiplier * $part + $shift + 1) & $mask}]
  }
}
set multiplier [expr {$multiplier | 1}]
proc random_word {} {
  set ::state [expr {($::state * $::multiplier + 0x2545f4914f6cdd1d) & $::mask}]
  return [expr {$::state ^ ($::state >> ($::patterns / 2)) ^ ($::state >> ($::patterns / 3))}]
}
proc random_and {count} {
  set word [random_word]
  for {set i 1} {$i < $count} {incr i} {
    set word [expr {$word & [random_word]}]
  }
  return $word
}
proc random_or {count} {
  set word [random_word]
  for {set i 1} {$i < $count} {incr i} {
    set word [expr {$word | [random_word]}]
  }
  return $word
}
foreach count {1 2 3 4 5 6 7 8} {
  random_word
}
set common_word [random_word]

proc leaf {name} {
  if {![dict exists $::leaves $name]} {
    set parts [dict create uniform [random_word] common $::common_word near [expr {$::common_word ^ [random_and 5]}] \
      low8 [random_and 3] low32 [random_and 5] high8 [random_or 3] high32 [random_or 5]]
    set value 0
    dict for {regime range} $::regimes {
      set value [expr {$value | ([dict get $parts $regime] & $range)}]
    }
    dict set ::leaves $name $value
  }
  return [list [intern $name] [dict get $::leaves $name]]
}

set terms {}
set inverse {}
set info {}
set leaves {}
set lambdas {}

proc cell_function {master} {
  if {![regexp {^(.+?)x(p?[0-9]+)(p[0-9]+)?f?_ASAP7_75t_(SL|L|R)$} [$master getName] -> function]} {
    return [$master getName]
  }
  if {$function eq "CKINVDC"} {
    return INV
  }
  if {[string match HB* $function]} {
    return BUF
  }
  return $function
}

proc register_name {name} {
  regsub {\$_[A-Z0-9]+_$} $name "" name
  return $name
}

proc intern {term} {
  if {![dict exists $::terms $term]} {
    dict set ::terms $term [dict size $::terms]
  }
  return [dict get $::terms $term]
}


# liberty function of an output pin as a lambda over the input pins
proc cell_lambda {master pin inputs} {
  set name "[$master getName]/$pin"
  if {![dict exists $::lambdas $name]} {
    set function ""
    foreach port [get_lib_pins -of_objects [lindex [get_lib_cells */[$master getName]] 0]] {
      if {[get_name $port] eq $pin} {
        set function [$port function]
      }
    }
    if {$function eq ""} {
      error "eco: [$master getName] has no function on $pin"
    }
    set expression [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
    dict set ::lambdas $name [list [concat $inputs mask] "expr {($expression) & \$mask}"]
  }
  return [dict get $::lambdas $name]
}

proc net_info {net} {
  if {$net eq "NULL"} {
    return [list [intern open] 0]
  }
  if {[dict exists $::info $net]} {
    return [dict get $::info $net]
  }
  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [leaf "port:[$bterm getName]"]
    }
  }
  if {$result eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set result [list [intern undriven] 0]
    } else {
      set result [driver_info $driver]
    }
  }
  dict set ::info $net $result
  return $result
}

proc driver_info {driver} {
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]
  if {[$master isBlock] || [$master isSequential]} {
    return [leaf "reg:[register_name [$inst getName]]/$pin"]
  }
  set function [cell_function $master]
  if {$function eq "TIEHI"} {
    return [list [intern const:1] $::mask]
  }
  if {$function eq "TIELO"} {
    return [list [intern const:0] 0]
  }
  set names {}
  set keys {}
  set values {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [net_info [$iterm getNet]] key value
      lappend names [[$iterm getMTerm] getName]
      lappend keys $key
      lappend values $value
    }
  }
  if {$function eq "BUF"} {
    return [list [lindex $keys 0] [lindex $values 0]]
  }
  set value [apply [cell_lambda $master $pin $names] {*}$values $::mask]
  if {$function eq "INV"} {
    set input [lindex $keys 0]
    if {[dict exists $::inverse $input]} {
      return [list [dict get $::inverse $input] $value]
    }
    set key [intern "INV|$input"]
    dict set ::inverse $key $input
    return [list $key $value]
  }
  # inputs that the function treats alike are sorted, so that swapped pins give the same key
  if {[regexp {^(NAND|NOR|AND|OR|XOR|XNOR)[2-5]$|^MAJI?$} $function]} {
    set canonical [lsort -integer $keys]
  } elseif {[regexp {^(AO|OA|AOI|OAI)[0-9]+$} $function]} {
    set groups {}
    foreach name $names key $keys {
      dict lappend groups [string index $name 0] $key
    }
    set canonical {}
    foreach group [dict values $groups] {
      lappend canonical [concat [llength $group] [lsort -integer $group]]
    }
    set canonical [lsort -dictionary $canonical]
  } else {
    set canonical $keys
  }
  return [list [intern "$function:$pin|$canonical"] $value]
}

proc balanced {value} {
  set ones [string length [string map {0 ""} [format %llb $value]]]
  return [expr {$ones >= $::balance && $::patterns - $ones >= $::balance}]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count -1
    }
  }
  return $count
}

# data pins of registers and macros, and output ports
proc endpoints {block} {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isBlock] || [$master isSequential])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {SE SI}} {
        dict set points "[register_name [$inst getName]]/[$mterm getName]" $iterm
      }
    }
  }
  # scan outputs are tied off in the synthesized netlist and driven by the chains in the database
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      dict set points "port:[$bterm getName]" $bterm
    }
  }
  return $points
}

proc point_net {point} {
  return [$point getNet]
}

# nets of the database by key and by signature, drivers that are cells first, then buffers, then ports
set by_key {}
set by_value {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  lassign [net_info $net] key value
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set rank 2
  } elseif {[cell_function [[$driver getInst] getMaster]] eq "BUF"} {
    set rank 1
  } else {
    set rank 0
  }
  dict lappend by_key $key [list $rank $net]
  dict lappend by_value $value [list $rank $net]
}
foreach index {by_key by_value} {
  dict for {name nets} [set $index] {
    dict set $index $name [lsort -integer -index 0 $nets]
  }
}
puts "database nets keyed: [dict size $by_key] keys, [dict size $by_value] signatures"

proc equal_net {key value} {
  if {[dict exists $::by_key $key]} {
    return [lindex [dict get $::by_key $key] 0 1]
  }
  if {[balanced $value] && [dict exists $::by_value $value]} {
    return [lindex [dict get $::by_value $value] 0 1]
  }
  return ""
}

# endpoints whose nets differ in structure are proved by yosys, on both cones down to the leaves:
# equal signatures only point to equality, and an unbalanced one not even that
proc cone_module {file module prefix outputs inputs} {
  set names {}
  set cells {}
  set stack {}
  foreach net $outputs {
    lappend stack $net
  }
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set key [lindex [net_info $net] 0]
    if {[dict exists $inputs $key]} {
      dict set names $net "l$key"
      continue
    }
    dict set names $net "${prefix}n[dict size $names]"
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    dict set cells $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  set ports [lmap key [dict keys $inputs] {set key "l$key"}]
  puts $file "module $module ([join [concat $ports [lmap index [lsearch -all $outputs *] {set index o_$index}]] {, }]);"
  foreach port $ports {
    puts $file "  input $port;"
  }
  set index 0
  foreach net $outputs {
    puts $file "  output o_$index;"
    puts $file "  assign o_$index = [dict get $names $net];"
    incr index
  }
  dict for {net name} $names {
    if {![string match l* $name]} {
      puts $file "  wire $name;"
    }
  }
  set serial 0
  dict for {inst flag} $cells {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL" &&
          [dict exists $names [$iterm getNet]]} {
        lappend pins ".[[$iterm getMTerm] getName]([dict get $names [$iterm getNet]])"
      }
    }
    puts $file "  [[$inst getMaster] getName] ${prefix}c[incr serial] ([join $pins {, }]);"
  }
  puts $file "endmodule"
}

# leaves under a set of nets
proc cone_leaves {nets} {
  set leaves {}
  set seen {}
  set stack $nets
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[$driver getInst] getMaster]}]
    if {$driver eq "NULL" || [$master isBlock] || [$master isSequential]} {
      dict set leaves [lindex [net_info $net] 0] 1
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $leaves
}

# changed endpoints
set eco_points [endpoints $eco_block]
set db_points [endpoints $block]
set changed {}
set to_prove {}
dict for {name point} $eco_points {
  if {![dict exists $db_points $name]} {
    continue
  }
  lassign [net_info [point_net $point]] eco_key eco_value
  lassign [net_info [point_net [dict get $db_points $name]]] db_key db_value
  if {$eco_key == $db_key} {
    continue
  }
  if {$eco_value == $db_value} {
    dict set to_prove $name $point
  } else {
    dict set changed $name $point
  }
}
set proved 0
if {[dict size $to_prove] > 0} {
  set eco_nets [lmap point [dict values $to_prove] {point_net $point}]
  set db_nets [lmap name [dict keys $to_prove] {point_net [dict get $db_points $name]}]
  set inputs [dict merge [cone_leaves $eco_nets] [cone_leaves $db_nets]]
  set miter [open $reports/eco_proof.v w]
  cone_module $miter eco_side e $eco_nets $inputs
  cone_module $miter db_side d $db_nets $inputs
  close $miter
  set libraries {}
  foreach lib [dict get $lib_files [lindex $corners 0]] {
    if {[string match *asap7sc7p5t_* [file tail $lib]]} {
      lappend libraries $lib
    }
  }
  exec yosys -q -l $reports/eco_proof.log -p "read_liberty -ignore_miss_func $libraries; read_verilog $reports/eco_proof.v;\
    hierarchy; flatten; equiv_make eco_side db_side proof; hierarchy -top proof; equiv_simple; tee -o $reports/eco_proof.txt equiv_status"
  set file [open $reports/eco_proof.txt]
  set unproved {}
  foreach {match index} [regexp -all -inline {Unproven \$equiv [^\n]*\mo_(\d+)} [read $file]] {
    dict set unproved $index 1
  }
  close $file
  set index 0
  dict for {name point} $to_prove {
    if {[dict exists $unproved $index]} {
      dict set changed $name $point
    } else {
      incr proved
    }
    incr index
  }
}
puts "endpoints: [dict size $eco_points] in the new netlist, [dict size $changed] changed, $proved proved\
  equal though built apart"
set eco_registers {}
foreach inst [$eco_block getInsts] {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    dict set eco_registers [register_name [$inst getName]] $inst
  }
}
set removed_registers {}
foreach inst [$block getInsts] {
  if {([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]) &&
      ![dict exists $eco_registers [register_name [$inst getName]]]} {
    lappend removed_registers $inst
  }
}
puts "registers of the base revision that the new netlist lacks: [llength $removed_registers]"

# edits, with every net whose pins change recorded for routing
set touched {}
set orphans {}
set added {}
set new_flops {}
set built {}
set serial 0
proc connect_pin {pin net} {
  if {[$pin getNet] ne "NULL"} {
    dict set ::touched [[$pin getNet] getName] 1
    lappend ::orphans [[$pin getNet] getName]
    $pin disconnect
  }
  if {$net ne "NULL"} {
    $pin connect $net
    dict set ::touched [$net getName] 1
  }
}

proc new_name {eco_name kind} {
  set prefix [regsub {/?[^/]*$} $eco_name ""]
  set name [expr {$prefix eq "" ? "eco_${kind}_[incr ::serial]" : "$prefix/eco_${kind}_[incr ::serial]"}]
  return $name
}

proc new_net {eco_net} {
  set net [odb::dbNet_create $::block [new_name [$eco_net getName] net]]
  lassign [net_info $eco_net] key value
  dict set ::built $eco_net $net
  dict set ::by_key $key [concat [list [list 0 $net]] [expr {[dict exists $::by_key $key] ? [dict get $::by_key $key] : {}}]]
  if {![dict exists $::by_value $value]} {
    dict set ::by_value $value [list [list 0 $net]]
  }
  return $net
}

# scan flop of the drive nearest the synthesized flop's, as the scan swap chooses it
proc scan_master {master} {
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    error "eco: new register of [$master getName] has no scan equivalent"
  }
  set best ""
  foreach candidate [[ord::get_db] getLibs] {
    foreach scan [$candidate getMasters] {
      if {[regexp "^SDFHx(\\d+)_ASAP7_75t_$flavour\$" [$scan getName] -> scan_drive] &&
          ($best eq "" || abs($scan_drive - $drive) < $best_distance)} {
        set best $scan
        set best_distance [expr {abs($scan_drive - $drive)}]
      }
    }
  }
  return $best
}

proc available {eco_net} {
  if {[dict exists $::built $eco_net]} {
    return 1
  }
  lassign [net_info $eco_net] key value
  return [expr {[equal_net $key $value] ne ""}]
}

proc factored {eco_inst eco_net operator} {
  set available {}
  set missing {}
  foreach iterm [$eco_inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[available [$iterm getNet]]} {
        lappend available [$iterm getNet]
      } else {
        lappend missing [$iterm getNet]
      }
    }
  }
  set best {}
  set best_net ""
  set count [llength $missing]
  for {set subset 1} {$subset < (1 << $count)} {incr subset} {
    set members {}
    for {set bit 0} {$bit < $count} {incr bit} {
      if {$subset & (1 << $bit)} {
        lappend members [lindex $missing $bit]
      }
    }
    if {[llength $members] < 2 || [llength $members] <= [llength $best]} {
      continue
    }
    set value [expr {$operator eq "AND" ? $::mask : 0}]
    foreach member $members {
      set member_value [lindex [net_info $member] 1]
      set value [expr {$operator eq "AND" ? $value & $member_value : $value | $member_value}]
    }
    if {[balanced $value] && [dict exists $::by_value $value]} {
      set best $members
      set best_net [lindex [dict get $::by_value $value] 0 1]
    }
  }
  if {$best_net eq ""} {
    return ""
  }
  set inputs [list $best_net]
  foreach net [concat $available [lmap net $missing {expr {$net in $best ? [continue] : $net}}]] {
    lappend inputs [build $net]
  }
  if {[llength $inputs] == 1} {
    dict set ::built $eco_net $best_net
    return $best_net
  }
  set drive [dict get {2 x2 3 x1 4 x1 5 x1} [llength $inputs]]
  set flavour [regsub {^.*_ASAP7_75t_} [[$eco_inst getMaster] getName] ""]
  set master [[ord::get_db] findMaster $operator[llength $inputs]${drive}_ASAP7_75t_$flavour]
  set inst [odb::dbInst_create $::block $master [new_name [$eco_inst getName] cell]]
  lappend ::added $inst
  set net [new_net $eco_net]
  connect_pin [$inst findITerm Y] $net
  foreach input $inputs pin {A B C D E} {
    if {$input ne ""} {
      connect_pin [$inst findITerm $pin] $input
    }
  }
  return $net
}

# a database net with the function of a net of the new netlist, reusing what the database has
proc build {eco_net} {
  if {$eco_net eq "NULL"} {
    return "NULL"
  }
  if {[dict exists $::built $eco_net]} {
    return [dict get $::built $eco_net]
  }
  lassign [net_info $eco_net] key value
  set net [equal_net $key $value]
  if {$net ne ""} {
    dict set ::built $eco_net $net
    return $net
  }
  if {$key == [intern undriven] || $key == [intern open]} {
    return "NULL"
  }
  set driver [$eco_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: [$eco_net getName] has no driver and no equal in the database"
  }
  set eco_inst [$driver getInst]
  set master [$eco_inst getMaster]
  set function [cell_function $master]
  if {[$master isBlock]} {
    error "eco: [$eco_inst getName] is a new macro"
  }

  if {$function eq "BUF"} {
    foreach iterm [$eco_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [build [$iterm getNet]]
      }
    }
    dict set ::built $eco_net $net
    return $net
  }

  # an inverted equal costs one inverter
  if {![$master isSequential] && [balanced $value] && [dict exists $::by_value [expr {$::mask ^ $value}]]} {
    set source [lindex [dict get $::by_value [expr {$::mask ^ $value}]] 0 1]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster INVx1_ASAP7_75t_[lindex $::vt_tags 0]] \
      [new_name [$eco_inst getName] cell]]
    lappend ::added $inst
    set net [new_net $eco_net]
    connect_pin [$inst findITerm Y] $net
    connect_pin [$inst findITerm A] $source
    return $net
  }
  # an and or or gate whose inputs without an equal combine to a net that the database has gets that
  # net in their place, since resynthesis often splits a function that the base netlist keeps whole
  if {[regexp {^(AND|OR)[2-5]$} $function -> operator]} {
    set net [factored $eco_inst $eco_net $operator]
    if {$net ne ""} {
      return $net
    }
  }

  if {[$master isSequential]} {
    set inst [odb::dbInst_create $::block [scan_master $master] [$eco_inst getName]]
    lappend ::new_flops [list $inst $eco_inst]
  } else {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster [$master getName]] [new_name [$eco_inst getName] cell]]
  }
  lappend ::added $inst
  set result "NULL"
  foreach iterm [$eco_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [new_net [$iterm getNet]]
      connect_pin [$inst findITerm [[$iterm getMTerm] getName]] $net
      if {[$iterm getNet] eq $eco_net} {
        set result $net
      }
    }
  }
  foreach iterm [$eco_inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && !([$master isSequential] && [$mterm getSigType] eq "CLOCK")} {
      connect_pin [$inst findITerm [$mterm getName]] [build [$iterm getNet]]
    }
  }
  return $result
}

# endpoint pin to drive from a new net. A private chain of buffers in front of the pin stays (hold
# buffers on a data pin, the output buffer of a port), and the new net drives its first buffer.
proc driven_pin {point} {
  set pin $point
  while {[set net [$pin getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" &&
         [cell_function [[$driver getInst] getMaster]] eq "BUF" && [load_count $net] == 1} {
    set pin [[$driver getInst] findITerm A]
  }
  return $pin
}

proc rewire {point net} {
  set pin [driven_pin $point]
  if {[$pin getNet] eq $net} {
    return
  }
  if {[string match *dbBTerm* $pin]} {
    set old [$pin getNet]
    $pin disconnect
    dict set ::touched [$old getName] 1
    lappend ::orphans [$old getName]
    $pin connect $net
    dict set ::touched [$net getName] 1
  } else {
    connect_pin $pin $net
  }
}

# a net that nothing reads goes, with its driver and whatever only fed that driver
set swept {}
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [load_count $net] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net &&
          [load_count [$iterm getNet]] > 0} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend ::swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set ::touched $input 1
      sweep $input
    }
  }
  dict unset ::touched $name
  odb::dbNet_destroy $net
}

# scan chains as stitched
set chains {}
set listing [open $::env(BASE_DIR)/scan_chains.txt]
while {[gets $listing line] >= 0} {
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain index name]} {
    error "eco: unread line in the chain listing: $line"
  }
  dict lappend chains $chain $name
}
close $listing

# changed cones
dict for {name point} $changed {
  set db_point [dict get $db_points $name]
  rewire $db_point [build [point_net $point]]
}

# registers of the base revision that the new netlist lacks leave their chains first
foreach inst $removed_registers {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] would be removed, and only scan flops can be"
  }
  dict for {chain names} $chains {
    set index [lsearch -exact $names $name]
    if {$index < 0} {
      continue
    }
    set next [lindex $names $index+1]
    if {$next eq ""} {
      set successor [$block findBTerm "scan_out\[$chain\]"]
    } else {
      set successor [[$block findInst $next] findITerm SI]
    }
    rewire $successor [[$inst findITerm SI] getNet]
    dict set chains $chain [lreplace $names $index $index]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
      lappend orphans [[$iterm getNet] getName]
    }
  }
  lappend swept $name
  odb::dbInst_destroy $inst
}

foreach name [lsort -unique $orphans] {
  sweep $name
}
puts "cells added: [llength $added], of them [llength $new_flops] flops; cells swept: [llength $swept]"

# new cells beside the cells they connect to, new neighbours taken at their last estimate
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set estimate {}
foreach pass {1 2 3 4} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $new_names [$neighbour getName]]} {
          if {![dict exists $estimate [$neighbour getName]]} {
            continue
          }
          lassign [dict get $estimate [$neighbour getName]] x y
        } else {
          lassign [pin_centre $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set estimate [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $estimate [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $estimate [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# only new cells move
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [dict get $estimate [$inst getName]] x y
  lassign [pin_centre [lindex [$inst getITerms] 0]] placed_x placed_y
  puts [format "%s %s placed %.2f um from its estimate" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}

# new flops on the nearest leaf net of their own clock; no clock buffer is added
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set leaves [lindex [net_info $net] 0] [$net getName] [pin_centre $driver]
  }
}
foreach pair $new_flops {
  lassign $pair inst eco_inst
  set source [lindex [net_info [[$eco_inst findITerm CLK] getNet]] 0]
  if {![dict exists $leaves $source]} {
    error "eco: no leaf net carries the clock of [$inst getName]"
  }
  lassign [pin_centre [$inst findITerm CLK]] x y
  set best ""
  dict for {name centre} [dict get $leaves $source] {
    lassign $centre leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  connect_pin [$inst findITerm CLK] [$block findNet $best]
  puts [format "%s on clock leaf %s, %.1f um from its buffer" [$inst getName] $best [ord::dbu_to_microns $best_distance]]
}

# new flops join the shortest chains, each before the chain's flop nearest to it, and take over that
# flop's scan input and its scan enable
foreach pair [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  lassign $pair inst eco_inst
  set shortest [tcl::mathfunc::min {*}[lmap names [dict values $chains] {llength $names}]]
  lassign [pin_centre [$inst findITerm SI]] x y
  set best ""
  dict for {chain names} $chains {
    if {[llength $names] != $shortest} {
      continue
    }
    set position 0
    foreach name $names {
      lassign [pin_centre [[$block findInst $name] findITerm SI]] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $position $name]
        set best_distance $distance
      }
      incr position
    }
  }
  lassign $best chain position name
  set next [$block findInst $name]
  connect_pin [$inst findITerm SI] [[$next findITerm SI] getNet]
  connect_pin [$next findITerm SI] [[$inst findITerm QN] getNet]
  connect_pin [$inst findITerm SE] [[$next findITerm SE] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] $position [$inst getName]]
  puts [format "%s on chain %d ahead of %s, %.1f um away" [$inst getName] $chain $name [ord::dbu_to_microns $best_distance]]
}
set lengths [lmap names [dict values $chains] {llength $names}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco: chains are out of balance: $lengths"
}
set listing [open $::env(LEVEL_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set index 0
  foreach name [dict get $chains $chain] {
    puts $listing "$chain $index $name"
    incr index
  }
}
close $listing

# extracted wires of the base revision for every net that the edits left alone, placement estimates
# for the rest
set kept_spef {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    dict set kept_spef [string map {\\ ""} [$net getName]] 1
  }
}
set spef_in [open $::env(BASE_DIR)/final.spef]
set spef_out [open $::env(LEVEL_DIR)/reports/eco_base.spef w]
set names {}
set skip 0
while {[gets $spef_in line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index [string map {\\ ""} $name]
  } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
    set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ ""} $index]}]
    set skip [expr {![dict exists $kept_spef $name]}]
  }
  if {!$skip} {
    puts $spef_out $line
  }
  if {$skip && [string match {\*END*} $line]} {
    set skip 0
  }
}
close $spef_in
close $spef_out
estimate_parasitics -placement
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/reports/eco_base.spef
}

# repair reaches only the new cells and the cells on nets that the edits touched
set repairable {}
foreach inst $added {
  dict set repairable [$inst getName] 1
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set repairable [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $repairable [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
puts "cells open to repair: [dict size $repairable]"

repair_design
set hold_margin 2
repair_timing -setup -skip_last_gasp -skip_buffer_removal
hold_repair $hold_margin
read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
hold_repair $hold_margin
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]
repair_timing -setup -skip_last_gasp -skip_buffer_removal

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# repair buffers and resized cells are legalized like the new cells
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# wires of every touched net and of every net on a new, resized or moved cell are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net ne "NULL"} {
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $reports/6_1_functional_drc.rpt -droute_end_iter 12 -verbose 1
set drc_count [drt::detailed_route_num_drvs]
check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/6_1_functional.odb

# cells against the base database
set counts {added 0 removed 0 resized 0 moved 0}
set lines {}
set now {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set now $name 1
  if {![dict exists $start $name]} {
    dict incr counts added
    lappend lines "added $name $master"
    continue
  }
  lassign [dict get $start $name] start_master start_location
  if {$start_master ne $master} {
    dict incr counts resized
    lappend lines "resized $name $start_master $master"
  }
  if {$start_location ne [$inst getLocation]} {
    dict incr counts moved
    lappend lines "moved $name"
  }
}
dict for {name state} $start {
  if {![dict exists $now $name]} {
    dict incr counts removed
    lappend lines "removed $name [lindex $state 0]"
  }
}
set report [open $reports/eco_cells.rpt w]
dict for {kind count} $counts {
  puts $report "cells_$kind $count"
}
puts $report "cells_added_and_moved [expr {[dict get $counts added] + [dict get $counts moved]}]"
puts $report "endpoints_changed [dict size $changed]"
puts $report "endpoints_proved_equal $proved"
puts $report "nets_routed_again $rerouted"
puts $report "drc_count $drc_count"
foreach line $lines {
  puts $report $line
}
close $report
puts "eco cells: $counts"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/6_1_functional.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/6_1_functional.spef
}
set stage 6_1_functional
source $::env(FLOW_DIR)/scripts/route_reports.tcl
