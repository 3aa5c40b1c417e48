read_db $::env(DB)
set block [ord::get_db_block]

# listing lines are split on spaces, since instance names carry backslashes
set chains {}
set listing [open $::env(LISTING)]
while {[gets $listing line] >= 0} {
  lassign [split $line " "] chain index name
  dict set chains $chain $index $name
}
close $listing

proc listed_flop {chain index} {
  global block chains
  set inst [$block findInst [dict get $chains $chain $index]]
  if {$inst eq "NULL"} {
    error "no instance [dict get $chains $chain $index]"
  }
  return $inst
}

# chain 0 shortened: flop 10 reads the chain ahead of flop 9, which drops out
set bypassed [[[listed_flop 0 9] findITerm SI] getNet]
[[listed_flop 0 10] findITerm SI] connect $bypassed
puts "chain 0: [[listed_flop 0 9] getName] bypassed"

# chain 1 cut: flop 5 has no scan input
[[listed_flop 1 5] findITerm SI] disconnect
puts "chain 1: [[listed_flop 1 5] getName] cut off"

write_db $::env(DAMAGED)
