set input_db $::env(LEVEL_DIR)/2_3_pins.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
# a connect is {lower upper}, with a cut pitch and further options of add_pdn_connect if given
proc pdn_connect {grid connect} {
  lassign $connect lower upper cut_pitch options
  set args [list -grid $grid -layers [list $lower $upper]]
  if {$cut_pitch ne ""} {
    lappend args -cut_pitch $cut_pitch
  }
  add_pdn_connect {*}$args {*}$options
}
foreach connect $pdn_connects {
  pdn_connect core $connect
}

# macros: straps over them where needed, and vias to their rails or pins
foreach grid $pdn_macro_grids {
  set name [dict get $grid name]
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match [dict get $grid masters] [$master getName]]} {
      lappend masters [$master getName]
    }
  }
  if {[llength $masters] == 0} {
    error "no macro master matches [dict get $grid masters]"
  }
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells [lsort -unique $masters] \
    -halo [dict get $grid halo]
  foreach strap [dict get $grid straps] {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach connect [dict get $grid connects] {
    pdn_connect $name $connect
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LEVEL_DIR)/2_4_pdn.odb
