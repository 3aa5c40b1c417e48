# detailed route of an ECO on a routed database
# the router can stop with DRT-1231 on a pin of an untouched cell whose neighbour moved or grew (the test
# enable pin of a scheduler flop in the gather's ECO stage of gather-route-4, of a pull flop in the top's). Routing on in the same session
# after that stop left 577 markers, so the stage stops, the cell is listed beside the report, and the next run
# of the stage takes the wires off every net of a listed cell before it routes.
proc eco_detailed_route {report {options {-droute_end_iter 12 -verbose 1}}} {
  set block [ord::get_db_block]
  set listing [file rootname $report]_no_access.txt
  if {[file exists $listing]} {
    set file [open $listing]
    set names [lsort -unique [split [string trim [read $file]] \n]]
    close $file
    global_route -start_incremental
    set released 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$listing names no instance $name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr released
        }
      }
    }
    global_route -end_incremental -allow_congestion
    puts "cells without pin access in an earlier run: [llength $names]; nets released: $released"
  }

  set log [file rootname $report]_router.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $report {*}$options} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  if {$message eq "DRT-1231"} {
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    set file [open $listing a]
    foreach {match pin} $pins {
      # the log names the pin as the database does, brackets escaped
      puts $file [regsub {/[^/]+$} $pin ""]
    }
    close $file
    puts "cells without pin access listed in $listing for the next run of the stage"
  }
  error $message
}
