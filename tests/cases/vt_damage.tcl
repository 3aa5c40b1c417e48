read_db $::env(DB)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]

# two logic cells in five moved to their slvt twins, well over the cap
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [string match TAPCELL* $name]} continue
  incr index
  if {$index % 5 >= 2} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped of $index cells to slvt"
write_db $::env(DAMAGED_DB)
