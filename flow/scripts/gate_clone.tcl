# clock gate clones
# synthesis gives one clock gate to each enable, however many registers it has and however far apart
# they stand, and the tree builder then hangs a subtree of its own behind each gate. On the top the
# subtrees took 126 ps from a gate's output to its registers at SS against about 40 ps for a leaf buffer,
# and put the gated registers 136 ps after the free-running ones (top-route-2 tree stage). Each gate with
# more than clock_gate_fanout registers is cloned here, before the tree is built, so that every clone
# drives one group of nearby registers as a leaf does, and the tree reaches the clones as its sinks. The
# groups come from halving the registers along the longer side of their box until each holds at most
# clock_gate_fanout. A clone takes the gate's clock, enable and test enable nets, so the registers keep
# their clock function. Gates whose output leaves the level or drives a generated clock (the AXI4-Lite
# divider) keep their one instance.
set block [ord::get_db_block]

proc gate_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [gate_groups [lrange $sorted $half end] $limit]]
}

proc gate_centroid {group} {
  set sx 0
  set sy 0
  foreach sink $group {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set cloned 0
set kept 0
set divider_gates {}
set gate_tree_nets {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  set plain 1
  if {[llength [$output getBTerms]] > 0 || [string match *divider* [$gate getName]]} {
    set plain 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
      set plain 0
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {!$plain} {
    lappend divider_gates [$gate getName]
    lappend gate_tree_nets [$output getName]
    continue
  }
  if {[llength $sinks] <= $clock_gate_fanout} {
    incr kept
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  set groups [gate_groups $sinks $clock_gate_fanout]
  set index 0
  foreach group $groups {
    lassign [gate_centroid $group] cx cy
    if {$index == 0} {
      $gate setLocation $cx $cy
      incr index
      continue
    }
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
    [$clone findITerm CLK] connect $clock
    [$clone findITerm ENA] connect $enable
    if {$test ne "NULL"} {
      [$clone findITerm SE] connect $test
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    incr cloned
    incr index
  }
}
# the builder makes trees for the clock port's net and the nets of the gates left alone only: a clone
# drives its group directly, as a leaf buffer would
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "clk"} {
    lappend gate_tree_nets [[$bterm getNet] getName]
  }
}
global_connect
detailed_placement
puts "clock gates cloned: $cloned clones of gates with more than $clock_gate_fanout registers; $kept gates kept\
  as they were; left alone: $divider_gates"
