set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dont_use $::env(DONT_USE)
set keep_patterns [expr {[info exists ::env(POLARITY_KEEP)] ? $::env(POLARITY_KEEP) : {}}]

proc master_parts {name} {
  if {[regexp {^([A-Z][A-Z0-9]*?)x([0-9p]+)f?_ASAP7_75t_([A-Z]+)$} $name -> base drive flavour]} {
    return [list $base [string map {p .} [regsub {^p} $drive {0p}]] $flavour]
  }
  return {}
}

proc master_base {master} {
  return [lindex [master_parts [$master getName]] 0]
}

proc usable {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

proc output_function {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return ""
  }
  set port [$cell find_liberty_port Y]
  return [expr {$port eq "NULL" ? "" : [$port function]}]
}

# true when the two liberty functions differ on every input pattern
proc complementary {first second pins} {
  if {$first eq "" || $second eq ""} {
    return 0
  }
  set count [llength $pins]
  foreach function [list $first $second] {
    lappend expressions [string map {* && + ||} [regsub -all {\m([A-Z][A-Z0-9]*)\M} $function {$value(\1)}]]
  }
  for {set pattern 0} {$pattern < (1 << $count)} {incr pattern} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set value([lindex $pins $bit]) [expr {($pattern >> $bit) & 1}]
    }
    if {[expr [lindex $expressions 0]] == [expr [lindex $expressions 1]]} {
      return 0
    }
  }
  return 1
}

# complementary cells
# each gate maps to the usable cell of the opposite family in its own flavour with the nearest drive, and the
# pair is taken only if the liberty functions are exact complements over the same input pins
set families {AND2 NAND2 AND3 NAND3 AND4 NAND4 AND5 NAND5 OR2 NOR2 OR3 NOR3 OR4 NOR4 OR5 NOR5
  AO21 AOI21 AO22 AOI22 AO211 AOI211 AO221 AOI221 AO222 AOI222 AO31 AOI31 AO32 AOI32 AO33 AOI33
  OA21 OAI21 OA22 OAI22 OA211 OAI211 OA221 OAI221 OA222 OAI222 OA31 OAI31 OA33 OAI33 XOR2 XNOR2}
set opposite {}
foreach {true inverted} $families {
  dict set opposite $true $inverted
  dict set opposite $inverted $true
}
set masters_by_family {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set parts [master_parts [$master getName]]
    if {$parts ne {} && [usable [$master getName]]} {
      dict lappend masters_by_family [lindex $parts 0]/[lindex $parts 2] [list [lindex $parts 1] $master]
    }
  }
}
set complement_cache {}
proc complement_master {master} {
  global opposite masters_by_family complement_cache
  set name [$master getName]
  if {[dict exists $complement_cache $name]} {
    return [dict get $complement_cache $name]
  }
  set result NULL
  lassign [master_parts $name] base drive flavour
  if {[dict exists $opposite $base] && [dict exists $masters_by_family [dict get $opposite $base]/$flavour]} {
    set distance 1e9
    foreach candidate [dict get $masters_by_family [dict get $opposite $base]/$flavour] {
      lassign $candidate candidate_drive candidate_master
      if {abs($candidate_drive - $drive) < $distance} {
        set distance [expr {abs($candidate_drive - $drive)}]
        set result $candidate_master
      }
    }
    set pins [input_pins $master]
    if {$result ne "NULL" && ($pins ne [input_pins $result]
        || ![complementary [output_function $master] [output_function $result] $pins])} {
      set result NULL
    }
  }
  dict set complement_cache $name $result
  return $result
}

# odb escapes the brackets of a flattened name
proc verilog_name {inst} {
  return [regsub -all {\\(.)} [$inst getName] {\1}]
}

proc is_inverter {inst} {
  return [expr {[master_base [$inst getMaster]] eq "INV"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {CLK GCLK}}]
}

# cell counts
# buffers and ties aside, as the size check counts them
proc cell_counts {block} {
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set total 0
  set logic 0
  set inverters 0
  set flops 0
  foreach {name count} $counts {
    incr total $count
    set base [lindex [master_parts $name] 0]
    if {$base ni {BUF TIEHI TIELO}} {
      incr logic $count
    }
    if {$base eq "INV"} {
      incr inverters $count
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
      incr flops $count
    }
  }
  return [list total $total logic $logic inverters $inverters flops $flops by_master $counts]
}

proc report_counts {label counts} {
  set by_master [dict get $counts by_master]
  foreach name [lsort [dict keys $by_master]] {
    puts [format "flop polarity: %s %-24s %6d" $label $name [dict get $by_master $name]]
  }
  puts [format "flop polarity: %s %d cells, %d logic cells, %d flops, %d inverters" $label \
    [dict get $counts total] [dict get $counts logic] [dict get $counts flops] [dict get $counts inverters]]
}

report_counts before [cell_counts $block]

# flop output inverters by what they drive
set inverter_classes {}
foreach inst [$block getInsts] {
  if {![is_inverter $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    continue
  }
  set driver [net_driver $input]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]
      || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set kinds {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      dict set kinds macro 1
    } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      dict set kinds flop 1
    } else {
      dict set kinds logic 1
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    dict set kinds port 1
  }
  dict incr inverter_classes [join [lsort [dict keys $kinds]] +]
}
set removable 0
foreach class [lsort [dict keys $inverter_classes]] {
  set count [dict get $inverter_classes $class]
  puts [format "flop polarity: flop output inverters driving %-20s %6d" $class $count]
  if {$class ne "" && [string first logic $class] < 0} {
    incr removable $count
  }
}
puts "flop polarity: $removable flop output inverters drive only flop D pins, ports or macro pins"

# flops that may store the complement
# plain QN flops only, since one with a set or reset would need the opposite reset value. A flop whose output
# reaches a clock pin stays as it is, so that no generated clock is turned over.
set eligible {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFFHQNx* [$master getName]] || [input_pins $master] ne {CLK D}} {
    continue
  }
  set qn [[$inst findITerm QN] getNet]
  set d [[$inst findITerm D] getNet]
  if {$qn eq "NULL" || $d eq "NULL"} {
    continue
  }
  set kept 0
  foreach pattern $keep_patterns {
    if {[string match $pattern [verilog_name $inst]]} {
      set kept 1
    }
  }
  set reaches_clock 0
  foreach iterm [$qn getITerms] {
    if {[clock_pin $iterm]} {
      set reaches_clock 1
    }
    if {[$iterm isInputSignal] && [is_inverter [$iterm getInst]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[clock_pin $load]} {
            set reaches_clock 1
          }
        }
      }
    }
  }
  if {!$kept && !$reaches_clock} {
    dict set eligible $inst 1
  }
}
puts "flop polarity: [dict size $eligible] flops may store the complement"

# polarity groups
# a group is a net driven by anything but an inverter, with the inverters on it and their loads. A load of the
# group reads the net (polarity 0) or an inverter output (polarity 1). The source polarity can change when the
# source is an eligible flop, or a gate with a complementary cell that drives only eligible D pins.
proc group_base {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_inverter [$driver getInst]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL"} {
      set input_driver [net_driver $input]
      if {$input_driver eq "NULL" || ![is_inverter [$input_driver getInst]]} {
        return [list $input 1]
      }
    }
  }
  return [list $net 0]
}

proc flop_load {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::eligible $inst] && [[$iterm getMTerm] getName] eq "D"} {
    return $inst
  }
  return ""
}

set group_count 0
proc build_group {base} {
  global groups group_of_net group_count variables
  if {[dict exists $group_of_net $base]} {
    return [dict get $group_of_net $base]
  }
  set group [incr group_count]
  dict set group_of_net $base $group
  set inverters {}
  set loads {}
  foreach iterm [$base getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_inverter $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend inverters $inst
    } else {
      lappend loads [list iterm $iterm 0 [flop_load $iterm] ""]
    }
  }
  foreach bterm [$base getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [list bterm $bterm 0 "" ""]
    }
  }
  foreach inverter $inverters {
    set output [[$inverter findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list iterm $iterm 1 [flop_load $iterm] $inverter]
      }
    }
    foreach bterm [$output getBTerms] {
      lappend loads [list bterm $bterm 1 "" $inverter]
    }
  }

  set source ""
  set driver [net_driver $base]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $::eligible $inst] && [[$driver getMTerm] getName] eq "QN"} {
      set source $inst
    } elseif {![[$inst getMaster] isSequential] && [complement_master [$inst getMaster]] ne "NULL"} {
      set only_flops [expr {[llength $loads] > 0}]
      foreach load $loads {
        if {[lindex $load 3] eq ""} {
          set only_flops 0
        }
      }
      if {$only_flops} {
        set source $inst
      }
    }
  }
  dict set groups $group [dict create base $base source $source inverters $inverters loads $loads]
  foreach variable [concat [list $source] [lmap load $loads {lindex $load 3}]] {
    if {$variable ne ""} {
      dict set variables $variable 0
      if {![dict exists $::variable_groups $variable] || $group ni [dict get $::variable_groups $variable]} {
        dict lappend ::variable_groups $variable $group
      }
    }
  }
  return $group
}

set groups {}
set group_of_net {}
set variables {}
set variable_groups {}
foreach inst [dict keys $eligible] {
  build_group [[$inst findITerm QN] getNet]
  build_group [lindex [group_base [[$inst findITerm D] getNet]] 0]
}
puts "flop polarity: [dict size $groups] groups, [dict size $variables] cells whose polarity may change"

# a group needs an inverter when any load wants the other polarity than its source gives
proc group_cost {group} {
  global groups variables
  set source [dict get $groups $group source]
  set polarity [expr {$source eq "" ? 0 : [dict get $variables $source]}]
  foreach load [dict get $groups $group loads] {
    set flop [lindex $load 3]
    set need [expr {[lindex $load 2] ^ ($flop eq "" ? 0 : [dict get $variables $flop])}]
    if {$need != $polarity} {
      return 1
    }
  }
  return 0
}

proc total_cost {} {
  set cost 0
  foreach group [dict keys $::groups] {
    incr cost [group_cost $group]
  }
  return $cost
}

# choice of polarities
# the groups and the cells that may change fall into small components along the register chains, and each
# component without a loop is solved exactly by dynamic programming. An inverter weighs 1000 and a changed cell
# 1, so that among the choices with the fewest inverters the one with the fewest changes is taken. A component
# with a loop is left as synthesized.
set inverter_weight 1000

# the group's source cell and load cells, each with the value that satisfies the group for a source value of 0
proc group_members {group} {
  global groups
  set source [dict get $groups $group source]
  set members {}
  if {$source ne ""} {
    lappend members [list $source 0]
  }
  foreach load [dict get $groups $group loads] {
    set flop [lindex $load 3]
    if {$flop ne "" && $flop ne $source} {
      lappend members [list $flop [lindex $load 2]]
    }
  }
  return $members
}

# the source value that the fixed loads want, "any" when they want none, or -1 when no value meets them
proc group_reference {group} {
  global groups
  set source [dict get $groups $group source]
  set wanted {}
  foreach load [dict get $groups $group loads] {
    set flop [lindex $load 3]
    if {$flop eq ""} {
      dict set wanted [lindex $load 2] 1
    } elseif {$flop eq $source && [lindex $load 2]} {
      # a flop whose QN reaches its own D through an inverter keeps that inverter whatever it stores
      return -1
    }
  }
  if {[dict size $wanted] > 1} {
    return -1
  }
  if {$source eq ""} {
    return [expr {[dict exists $wanted 1] ? -1 : 0}]
  }
  return [expr {[dict size $wanted] == 0 ? "any" : [lindex [dict keys $wanted] 0]}]
}

proc variable_table {variable parent} {
  global variable_groups tables visited
  if {[dict exists $visited $variable]} {
    error "cycle"
  }
  dict set visited $variable 1
  set table [list 0 1]
  foreach group [dict get $variable_groups $variable] {
    if {$group ne $parent} {
      lassign [group_table $group $variable] zero one
      set table [list [expr {[lindex $table 0] + $zero}] [expr {[lindex $table 1] + $one}]]
    }
  }
  dict set tables $variable $table
  return $table
}

proc group_table {group parent} {
  global tables choices inverter_weight
  set members [group_members $group]
  set reference [group_reference $group]
  set others 0
  foreach member $members {
    lassign $member variable offset
    if {$variable eq $parent} {
      set parent_offset $offset
      continue
    }
    set table [variable_table $variable $group]
    incr others [tcl::mathfunc::min {*}$table]
  }
  set result {}
  foreach value {0 1} {
    set source [expr {$value ^ $parent_offset}]
    set satisfied ""
    if {$reference eq "any" || $reference == $source} {
      set satisfied 0
      foreach member $members {
        lassign $member variable offset
        if {$variable ne $parent} {
          incr satisfied [lindex [dict get $tables $variable] [expr {$offset ^ $source}]]
        }
      }
    }
    set unsatisfied [expr {$inverter_weight + $others}]
    if {$satisfied ne "" && $satisfied <= $unsatisfied} {
      dict set choices $group,$value [list satisfied $source]
      lappend result $satisfied
    } else {
      dict set choices $group,$value [list unsatisfied]
      lappend result $unsatisfied
    }
  }
  return $result
}

proc assign_variable {variable value parent} {
  global variables variable_groups
  dict set variables $variable $value
  foreach group [dict get $variable_groups $variable] {
    if {$group ne $parent} {
      assign_group $group $variable $value
    }
  }
}

proc assign_group {group parent value} {
  global choices tables
  set choice [dict get $choices $group,$value]
  foreach member [group_members $group] {
    lassign $member variable offset
    if {$variable eq $parent} {
      continue
    }
    set table [dict get $tables $variable]
    if {[lindex $choice 0] eq "satisfied"} {
      set member_value [expr {$offset ^ [lindex $choice 1]}]
    } else {
      set member_value [expr {[lindex $table 1] < [lindex $table 0]}]
    }
    assign_variable $variable $member_value $group
  }
}

set cost_before [total_cost]
set tables {}
set choices {}
set visited {}
set trees 0
set cyclic 0
set order [lmap pair [lsort -index 0 [lmap variable [dict keys $variables] {list [$variable getName] $variable}]] {lindex $pair 1}]
foreach root $order {
  if {[dict exists $visited $root]} {
    continue
  }
  if {[catch {variable_table $root ""} table]} {
    if {$table ne "cycle"} {
      error $table
    }
    incr cyclic
    continue
  }
  assign_variable $root [expr {[lindex $table 1] < [lindex $table 0]}] ""
  incr trees
}
puts "flop polarity: $trees trees solved, $cyclic with a loop left as synthesized,\
  [total_cost] groups need an inverter (from $cost_before)"

# rewrite
# a load goes to the source net when it wants the polarity the source now gives, and otherwise to an inverter
# output: its own inverter if that one still has a load, else the first inverter kept, else a new one. An
# inverter left without a load goes, and so do those that synthesis left driving nothing.
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set new_cells 0
proc new_inverter {base} {
  global block inverter_master new_cells
  incr new_cells
  set inverter [odb::dbInst_create $block $inverter_master polarity_inverter_$new_cells]
  set output [odb::dbNet_create $block polarity_net_$new_cells]
  [$inverter findITerm A] connect $base
  [$inverter findITerm Y] connect $output
  return $inverter
}

proc move_load {load net} {
  lassign $load kind object
  if {[$object getNet] ne $net} {
    $object disconnect
    $object connect $net
  }
}

set swapped 0
set removed 0
set complemented {}
dict for {group data} $groups {
  set source [dict get $data source]
  set polarity [expr {$source eq "" ? 0 : [dict get $variables $source]}]
  set targets {}
  foreach load [dict get $data loads] {
    set flop [lindex $load 3]
    set flipped [expr {$flop eq "" ? 0 : [dict get $variables $flop]}]
    lappend targets [expr {([lindex $load 2] ^ $flipped) != $polarity}]
  }

  set base [dict get $data base]
  set kept {}
  foreach load [dict get $data loads] inverted $targets {
    set own [lindex $load 4]
    if {$inverted && $own ne ""} {
      dict set kept $own 1
    }
  }
  foreach load [dict get $data loads] inverted $targets {
    set own [lindex $load 4]
    if {!$inverted} {
      move_load $load $base
    } elseif {$own eq "" || ![dict exists $kept $own]} {
      if {[dict size $kept] == 0} {
        set first [lindex [dict get $data inverters] 0]
        dict set kept [expr {$first eq "" ? [new_inverter $base] : $first}] 1
      }
      move_load $load [[[lindex [dict keys $kept] 0] findITerm Y] getNet]
    }
  }
  foreach inverter [dict get $data inverters] {
    if {![dict exists $kept $inverter]} {
      set output [[$inverter findITerm Y] getNet]
      odb::dbInst_destroy $inverter
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }

  if {$polarity && ![dict exists $eligible $source]} {
    if {![$source swapMaster [complement_master [$source getMaster]]]} {
      error "flop polarity: [$source getName] could not take [[complement_master [$source getMaster]] getName]"
    }
    incr swapped
  }
}
dict for {variable value} $variables {
  if {$value && [dict exists $eligible $variable]} {
    lappend complemented [verilog_name $variable]
  }
}
puts "flop polarity: [llength $complemented] flops store the complement, $swapped gates swapped for their\
  complement, $removed inverters removed, $new_cells added"

# port names
# a net that lost its port to another net must not keep the port's name, which the netlist writer would join
# to the port again
set renamed 0
foreach bterm [$block getBTerms] {
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL" && $other ne [$bterm getNet]} {
    $other rename polarity_port_net_[incr renamed]
  }
}

report_counts after [cell_counts $block]
write_verilog $::env(NETLIST_OUT)
set file [open $::env(COMPLEMENTED_OUT) w]
puts -nonewline $file [join [lsort $complemented] \n]\n
close $file
