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
    puts [format "eco reserve at (%.2f, %.2f) opened" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    odb::dbBlockage_destroy $blockage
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

# nets that keep an RTL name in both netlists (module ports and named signals) cut the cones, so that a
# change is judged and mended at the signal where it happens and not at every register behind it
set named {}
foreach net [$eco_block getNets] {
  set name [$net getName]
  if {[regexp {(^|/)(_\d+_|net\d+|clknet\S*)$} $name] || [string first "\$" $name] >= 0 || [$net isSpecial]} {
    continue
  }
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 ||
      [llength [$db_net getBTerms]] > 0 ||
      [$db_net getFirstOutput] eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set drivers {}
  foreach candidate [list [$net getFirstOutput] [$db_net getFirstOutput]] {
    set master [[$candidate getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set drivers register
    }
  }
  if {$drivers eq ""} {
    dict set named $name 1
  }
}
puts "signals named in both netlists: [dict size $named]"

# every net of both netlists gets a structural key and a signature from random simulation. Register
# outputs, macro outputs and input ports are the leaves, with random words shared by name. Nets are
# reused by equal keys alone; the signatures tell changed functions from unchanged ones ahead of the
# proof and pair the inputs of gates. A quarter of the patterns are uniform. In an eighth every leaf
# follows one common word. In another quarter each bus of leaves (one register's bits) is all zeros, all
# ones or random, so that compares against constants and between buses switch, and in the rest each leaf
# is 1 with a probability of 1/8, 1/32, 7/8 or 31/32, so that long conjunctions and disjunctions switch.
set patterns 4096
set mask [expr {(1 << $patterns) - 1}]
proc pattern_range {from count} {
  return [expr {((1 << $count) - 1) << $from}]
}
set regimes [list \
  uniform [pattern_range 0 1024] \
  common [pattern_range 1024 512] \
  bus [pattern_range 1536 1024] \
  low8 [pattern_range 2560 384] \
  low32 [pattern_range 2944 384] \
  high8 [pattern_range 3328 384] \
  high32 [pattern_range 3712 384]]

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

proc bus_word {name} {
  regsub {\\?\[\d+\\?\]((\$_[A-Z0-9_]+_)?(/[A-Za-z]+)?)$} $name {\1} bus
  if {![dict exists $::buses $bus]} {
    set first [random_word]
    set second [random_word]
    dict set ::buses $bus [list [expr {$first & ($::mask ^ $second)}] [expr {($::mask ^ $first) & $second}]]
  }
  lassign [dict get $::buses $bus] zeros ones
  return [expr {$ones | ([random_word] & ($::mask ^ $zeros) & ($::mask ^ $ones))}]
}
set buses {}

proc leaf {name} {
  if {![dict exists $::leaves $name]} {
    set parts [dict create uniform [random_word] common $::common_word bus [bus_word $name] \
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
set term_names {}
set inverse {}
set info {}
set cut 1
set visiting {}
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
    set id [dict size $::terms]
    dict set ::terms $term $id
    dict set ::term_names $id $term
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
  if {[dict exists $::info "$::cut $net"]} {
    return [dict get $::info "$::cut $net"]
  }
  if {[dict exists $::visiting $net]} {
    error "eco: combinational loop through [$net getName]: [lmap loop [dict keys $::visiting] {$loop getName}]"
  }
  set result ""
  if {$::cut && [dict exists $::aliases $net]} {
    set result [leaf [dict get $::aliases $net]]
  }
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
      dict set ::visiting $net 1
      set result [driver_info $driver]
      dict unset ::visiting $net
    }
  }
  dict set ::info "$::cut $net" $result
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

proc forget {net} {
  dict unset ::info "0 $net"
  dict unset ::info "1 $net"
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


set stale {}
proc fresh {candidates} {
  foreach candidate $candidates {
    if {![dict exists $::stale [lindex $candidate 1]]} {
      return [lindex $candidate 1]
    }
  }
  return ""
}

proc equal_net {key} {
  if {[dict exists $::by_key $key] && [set net [fresh [dict get $::by_key $key]]] ne ""} {
    return $net
  }
  return ""
}

# points whose nets differ in structure but not in signature are proved by yosys, on both cones down
# to the leaves and the cut signals, since equal signatures only point to equality
proc leaf_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $::cut && [dict exists $::aliases $net] || [llength [$net getBTerms]] > 0 &&
      [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
    return 1
  }
  set master [[$driver getInst] getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc cone_cells {roots} {
  set cells {}
  set leaves {}
  set seen {}
  set stack [lmap root $roots {list $root 1}]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net root
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen "$net $root"]} {
      continue
    }
    dict set seen "$net $root" 1
    if {!$root && [leaf_net $net]} {
      dict set leaves [lindex [net_info $net] 0] 1
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
      dict set leaves [lindex [net_info $net] 0] 1
      continue
    }
    dict set cells [$driver getInst] 1
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [list [$iterm getNet] 0]
      }
    }
  }
  return [list [dict keys $cells] $leaves]
}

proc cone_module {file module prefix roots cells inputs} {
  set names {}
  set serial 0
  set lines {}
  foreach inst $cells {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        continue
      }
      if {[$iterm isInputSignal] && [leaf_net $net]} {
        set signal "l[lindex [net_info $net] 0]"
      } else {
        if {![dict exists $names $net]} {
          dict set names $net "${prefix}n[dict size $names]"
        }
        set signal [dict get $names $net]
      }
      lappend pins ".[[$iterm getMTerm] getName]($signal)"
    }
    lappend lines "  [[$inst getMaster] getName] ${prefix}c[incr serial] ([join $pins {, }]);"
  }
  set ports [lmap key [dict keys $inputs] {set key "l$key"}]
  set outputs {}
  for {set index 0} {$index < [llength $roots]} {incr index} {
    lappend outputs o_$index
  }
  puts $file "module $module ([join [concat $ports $outputs] {, }]);"
  foreach port $ports {
    puts $file "  input $port;"
  }
  foreach output $outputs {
    puts $file "  output $output;"
  }
  dict for {net name} $names {
    puts $file "  wire $name;"
  }
  foreach root $roots output $outputs {
    if {[dict exists $names $root]} {
      puts $file "  assign $output = [dict get $names $root];"
    } else {
      puts $file "  assign $output = l[lindex [net_info $root] 0];"
    }
  }
  puts $file [join $lines "\n"]
  puts $file "endmodule"
}

# pairs of nets proved equal by yosys: returns the indices of the pairs left unproved
proc prove {eco_nets db_nets name} {
  lassign [cone_cells $eco_nets] eco_cells eco_leaves
  lassign [cone_cells $db_nets] db_cells db_leaves
  set inputs [dict merge $eco_leaves $db_leaves]
  set miter [open $::reports/$name.v w]
  cone_module $miter eco_side e $eco_nets $eco_cells $inputs
  cone_module $miter db_side d $db_nets $db_cells $inputs
  close $miter
  set libraries {}
  foreach lib [dict get $::lib_files [lindex $::corners 0]] {
    if {[string match *asap7sc7p5t_* [file tail $lib]]} {
      lappend libraries $lib
    }
  }
  exec yosys -q -l $::reports/$name.log -p "read_liberty -ignore_miss_func $libraries; read_verilog $::reports/$name.v;\
    hierarchy; flatten; equiv_make eco_side db_side proof; hierarchy -top proof; equiv_simple; tee -o $::reports/$name.txt equiv_status"
  set file [open $::reports/$name.txt]
  set status [read $file]
  close $file
  if {![regexp {Found (\d+) \$equiv cells} $status -> count] || $count != [llength $eco_nets]} {
    error "eco: yosys did not report on every pair in $::reports/$name.txt"
  }
  set unproved {}
  foreach {match index} [regexp -all -inline {Unproven \$equiv [^\n]*\mo_(\d+)} $status] {
    dict set unproved $index 1
  }
  return [lsort -integer [dict keys $unproved]]
}

# points: data pins of registers and macros, output ports, and the named signals themselves
proc point_net {point} {
  return [expr {[string match *dbNet* $point] ? $point : [$point getNet]}]
}

# the function that a point computes from the leaves and named signals before it
proc point_info {point} {
  set net [point_net $point]
  if {[string match *dbNet* $point] && [set driver [$net getFirstOutput]] ne "NULL"} {
    return [driver_info $driver]
  }
  return [net_info $net]
}

set eco_points [endpoints $eco_block]
set db_points [endpoints $block]
dict for {name flag} $named {
  dict set eco_points "net:$name" [$eco_block findNet $name]
  dict set db_points "net:$name" [$block findNet $name]
}
# a point is mended where its function changed both on its whole cone down to the registers and on the
# cone cut at the named signals: the first alone would mend every register behind a changed signal, the
# second alone every place where the two netlists cut a function at different signals
proc classify {} {
  set changed {}
  set to_prove {}
  dict for {name point} $::eco_points {
    if {![dict exists $::db_points $name]} {
      continue
    }
    lassign [point_info $point] eco_key eco_value
    lassign [point_info [dict get $::db_points $name]] db_key db_value
    if {$eco_key == $db_key} {
      continue
    }
    dict set [expr {$eco_value == $db_value ? "to_prove" : "changed"}] $name $point
  }
  set proved 0
  if {[dict size $to_prove] > 0} {
    set unproved [prove [lmap point [dict values $to_prove] {point_net $point}] \
      [lmap name [dict keys $to_prove] {point_net [dict get $::db_points $name]}] eco_proof_unchanged_$::cut]
    set index 0
    dict for {name point} $to_prove {
      if {$index in $unproved} {
        dict set changed $name $point
      } else {
        incr proved
      }
      incr index
    }
  }
  return [list $changed $proved]
}
set cutset {}
set aliases {}
set copies {}
set cut 0
lassign [classify] whole proved_whole
# the cut is taken only at named signals whose whole function changed, since an unchanged one gains
# nothing from the cut and may sit elsewhere in the other netlist
dict for {name point} $whole {
  if {[string match net:* $name]} {
    dict set cutset [string range $name 4 end] 1
  }
}
# a copy of a cut signal, as timing repair clones a gate, is the same cut
foreach side [list $block $eco_block] {
  set by_whole_key {}
  foreach net [$side getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict lappend by_whole_key [lindex [net_info $net] 0] $net
    }
  }
  dict for {name flag} $cutset {
    # a constant or a leaf is no copy of anything: every constant net would otherwise follow the signal
    set key [lindex [net_info [$side findNet $name]] 0]
    if {[regexp {^(const|reg|port|name|undriven|open)} [dict get $term_names $key]]} {
      continue
    }
    set net [$side findNet $name]
    set feed {}
    while {[set driver [$net getFirstOutput]] ne "NULL" && [cell_function [[$driver getInst] getMaster]] eq "BUF"} {
      set net [[[$driver getInst] findITerm A] getNet]
      dict set feed $net 1
    }
    foreach copy [dict get $by_whole_key $key] {
      if {![dict exists $feed $copy]} {
        dict set aliases $copy "name:$name"
        if {$side eq $block && [$copy getName] ne $name} {
          dict lappend copies $name $copy
        }
      }
    }
  }
}
puts "named signals that cut the cones: [dict size $cutset], with their copies [dict size $aliases] nets"
set cut 1
# nets of the database by key, drivers that are cells first, then buffers, then ports
set by_key {}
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
}
dict for {key nets} $by_key {
  dict set by_key $key [lsort -integer -index 0 $nets]
}
puts "database nets keyed: [dict size $by_key] keys"
lassign [classify] local proved_local
set changed {}
dict for {name point} $local {
  if {[dict exists $whole $name]} {
    dict set changed $name $point
  }
}
set proved [expr {$proved_whole + $proved_local}]
puts "points changed on the whole cone: [dict size $whole], on the cut cone: [dict size $local]"
puts "points: [dict size $eco_points] in the new netlist, [dict size $changed] changed"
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
set reused {}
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
  dict set ::built $eco_net $net
  return $net
}

# a new net is offered for reuse only once its cone is complete, since a buffered net of the cone has
# the same key and would otherwise close a loop
proc publish {eco_net net} {
  set key [lindex [net_info $eco_net] 0]
  dict set ::by_key $key [concat [list [list 0 $net]] [expr {[dict exists $::by_key $key] ? [dict get $::by_key $key] : {}}]]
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

# a database net with the function of a net of the new netlist, reusing what the database has
# with root set, the net's own driver is copied even where the database has the net, as for a named
# signal whose function changed
proc build {eco_net {root 0}} {
  if {$eco_net eq "NULL"} {
    return "NULL"
  }
  if {!$root && [dict exists $::built $eco_net]} {
    return [dict get $::built $eco_net]
  }
  set key [lindex [net_info $eco_net] 0]
  if {$root} {
    set key [lindex [driver_info [$eco_net getFirstOutput]] 0]
  }
  set net [expr {$root ? "" : [equal_net $key]}]
  if {$net ne ""} {
    dict set ::built $eco_net $net
    dict set ::reused $net 1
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

  if {!$root && $function eq "BUF"} {
    foreach iterm [$eco_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [build [$iterm getNet]]
      }
    }
    dict set ::built $eco_net $net
    return $net
  }

  if {[$master isSequential]} {
    set inst [odb::dbInst_create $::block [scan_master $master] [$eco_inst getName]]
    lappend ::new_flops [list $inst $eco_inst]
  } else {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster [$master getName]] [new_name [$eco_inst getName] cell]]
  }
  lappend ::added $inst
  set result "NULL"
  set outputs {}
  foreach iterm [$eco_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [new_net [$iterm getNet]]
      connect_pin [$inst findITerm [[$iterm getMTerm] getName]] $net
      lappend outputs [$iterm getNet] $net
      if {[$iterm getNet] eq $eco_net} {
        set result $net
      }
    }
  }
  if {[$master isSequential]} {
    foreach {output net} $outputs {
      publish $output $net
    }
  }
  foreach iterm [$eco_inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && !([$master isSequential] && [$mterm getSigType] eq "CLOCK")} {
      connect_pin [$inst findITerm [$mterm getName]] [build [$iterm getNet]]
    }
  }
  if {![$master isSequential]} {
    foreach {output net} $outputs {
      if {!($root && $output eq $eco_net)} {
        publish $output $net
      }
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
  # the private buffers between the pin and the endpoint now carry the new function
  if {![string match *dbBTerm* $pin] && [cell_function [[$pin getInst] getMaster]] eq "BUF"} {
    foreach output [[$pin getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach buffered [lindex [forward [list [$output getNet]]] 0] {
          dict set ::stale $buffered 1
          forget $buffered
        }
      }
    }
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
proc drop {inst} {
  set index [lsearch -exact $::added $inst]
  if {$index >= 0} {
    set ::added [lreplace $::added $index $index]
  }
  lappend ::swept [$inst getName]
  odb::dbInst_destroy $inst
}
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
    drop $inst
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

# changed points. A point whose driving gate in the base database has the new netlist's function at that
# place keeps the gate and gets new nets on the inputs that differ; this is safe for a named signal, whose
# loads all want its new function, and for a net that only its endpoint reads. Any other point is driven
# from a copy of the new netlist's cone: a named signal keeps its net and loads under a new driver, an
# endpoint is moved onto the new net.
proc net_value {net} {
  return [lindex [net_info $net] 1]
}

# nets whose function follows the given ones, up to registers, macros and ports, and the endpoints reached
proc forward {nets} {
  set seen {}
  set points {}
  set stack $nets
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        dict set points "port:[$bterm getName]" 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {SE SI}} {
          dict set points "[register_name [$inst getName]]/[$mterm getName]" 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return [list [dict keys $seen] [dict keys $points]]
}

# input pins of two gates of one function, paired by name, or by equal values among pins that the
# function treats alike
proc pair_inputs {eco_inst db_inst} {
  set eco_pins {}
  set db_pins {}
  foreach iterm [$eco_inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set eco_pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set db_pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {[lsort [dict keys $eco_pins]] ne [lsort [dict keys $db_pins]]} {
    return ""
  }
  set function [cell_function [$db_inst getMaster]]
  set groups {}
  dict for {pin net} $db_pins {
    if {[regexp {^(NAND|NOR|AND|OR|XOR|XNOR)[2-5]$|^MAJI?$} $function]} {
      dict lappend groups all $pin
    } elseif {[regexp {^(AO|OA|AOI|OAI)[0-9]+$} $function]} {
      dict lappend groups [string index $pin 0] $pin
    } else {
      dict lappend groups $pin $pin
    }
  }
  set pairs {}
  dict for {group pins} $groups {
    set free $pins
    set waiting {}
    foreach pin $pins {
      set eco_net [dict get $eco_pins $pin]
      set match ""
      foreach candidate $free {
        if {[full_value $eco_net] == [full_value [dict get $db_pins $candidate]]} {
          set match $candidate
          break
        }
      }
      if {$match eq ""} {
        lappend waiting $eco_net
      } else {
        lappend pairs [list $match $eco_net [dict get $db_pins $match]]
        set free [lsearch -all -inline -not -exact $free $match]
      }
    }
    foreach eco_net $waiting db_pin $free {
      lappend pairs [list $db_pin $eco_net [dict get $db_pins $db_pin]]
    }
  }
  return $pairs
}

proc full_value {net} {
  set ::cut 0
  set value [net_value $net]
  set ::cut 1
  return $value
}

proc mend_in_place {eco_net db_net} {
  set eco_driver [$eco_net getFirstOutput]
  set db_driver [$db_net getFirstOutput]
  if {$eco_driver eq "NULL" || $db_driver eq "NULL"} {
    return 0
  }
  set eco_inst [$eco_driver getInst]
  set db_inst [$db_driver getInst]
  foreach inst [list $eco_inst $db_inst] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [cell_function $master] in {TIEHI TIELO BUF}} {
      return 0
    }
  }
  if {[cell_function [$eco_inst getMaster]] ne [cell_function [$db_inst getMaster]] ||
      [[$eco_driver getMTerm] getName] ne [[$db_driver getMTerm] getName]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $db_net} {
      return 0
    }
  }
  set pairs [pair_inputs $eco_inst $db_inst]
  if {[llength $pairs] == 0} {
    return 0
  }
  set rewired {}
  foreach pair $pairs {
    lassign $pair pin eco_input db_input
    if {[lindex [net_info $eco_input] 0] == [lindex [net_info $db_input] 0]} {
      continue
    }
    set net [build $eco_input]
    if {$net eq "NULL" || $net in [lindex [forward [list $db_net]] 0]} {
      return 0
    }
    if {$net ne $db_input} {
      lappend rewired $pin $net
    }
  }
  foreach {pin net} $rewired {
    connect_pin [$db_inst findITerm $pin] $net
  }
  return 1
}

# a named signal driven by the output of a new cone, keeping its net, wires and loads
proc redrive {db_net new_net} {
  set old_driver [$db_net getFirstOutput]
  set new_driver [$new_net getFirstOutput]
  if {$old_driver ne "NULL"} {
    set old_inst [$old_driver getInst]
    $old_driver disconnect
    set inputs {}
    set outputs 0
    foreach iterm [$old_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr outputs
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {$outputs == 0} {
      drop $old_inst
      foreach input $inputs {
        dict set ::touched $input 1
        lappend ::orphans $input
      }
    }
  }
  $new_driver disconnect
  $new_driver connect $db_net
  dict set ::touched [$db_net getName] 1
  odb::dbNet_destroy $new_net
}

set in_place 0
set redriven 0
# named signals first, so that endpoints behind them read their new function
foreach name [lsort -command {apply {{a b} {expr {[string match net:* $b] - [string match net:* $a]}}}} [dict keys $changed]] {
  set point [dict get $changed $name]
  set db_point [dict get $db_points $name]
  set eco_net [point_net $point]
  set db_net [point_net $db_point]
  set private [expr {[string match *dbNet* $db_point] || (![dict exists $named [$db_net getName]] && [load_count $db_net] == 1)}]
  if {$private && [mend_in_place $eco_net $db_net]} {
    incr in_place
  } elseif {[string match *dbNet* $db_point]} {
    redrive $db_net [build $eco_net 1]
    dict set built $eco_net $db_net
    incr redriven
  } else {
    rewire $db_point [build $eco_net]
  }
  # copies of a mended signal read the signal itself from now on
  set signal [string range $name 4 end]
  if {[string match *dbNet* $db_point] && [dict exists $copies $signal]} {
    foreach copy [dict get $copies $signal] {
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          connect_pin $iterm $db_net
        }
      }
      lappend orphans [$copy getName]
    }
  }
  foreach net [lindex [forward [list $db_net]] 0] {
    forget $net
  }
}
puts "changed points mended in place: $in_place, named signals given a new driver: $redriven"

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

# the patched database against the new netlist, at every endpoint and every new flop, since an edit can
# reach endpoints that were not judged changed
set info {}
set eco_nets {}
set db_nets {}
set names {}
dict for {name point} $eco_points {
  if {![string match net:* $name] && [dict exists $db_points $name]} {
    lappend names $name
    lappend eco_nets [point_net $point]
    lappend db_nets [point_net [dict get $db_points $name]]
  }
}
foreach pair $new_flops {
  lassign $pair inst eco_inst
  lappend names "[$inst getName]/D"
  lappend eco_nets [[$eco_inst findITerm D] getNet]
  lappend db_nets [[$inst findITerm D] getNet]
}

set cut 0
if {[llength $eco_nets] > 0} {
  set unproved [prove $eco_nets $db_nets eco_proof_patched]
  if {[llength $unproved] > 0} {
    error "eco: [llength $unproved] patched endpoints differ from the new netlist:\
      [lmap index [lrange $unproved 0 9] {lindex $names $index}]"
  }
  puts "patched endpoints proved equal to the new netlist: [llength $eco_nets]"
}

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
# a net is held only where no cell open to repair has a pin on it, since repair stops on a held net of a
# cell that it may change (ODB-0372)
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set held 1
  foreach iterm [$net getITerms] {
    if {[dict exists $repairable [[$iterm getInst] getName]]} {
      set held 0
      break
    }
  }
  if {$held} {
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
puts $report "points_changed [dict size $changed]"
puts $report "points_proved_equal $proved"
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
foreach line $lines {
  puts $report $line
}
close $report
puts "eco cells: $counts"

# the placed patch, for the logic checks while it is routed
global_connect
write_db $::env(LEVEL_DIR)/6_1_functional_placed.odb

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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/6_1_functional.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/6_1_functional.spef
}
set stage 6_1_functional
source $::env(FLOW_DIR)/scripts/route_reports.tcl
