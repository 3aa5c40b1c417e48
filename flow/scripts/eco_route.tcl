# detailed route of an ECO on a routed database
# the router can stop with DRT-1231 on a pin of an untouched cell whose neighbour moved or grew, where the
# old wires leave it no access point (gather-route-4, the test enable pin of a scheduler flop). The wires of
# every net on that cell are taken off, the nets get guides again and the route is run once more.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  set log [file rootname $report]_router.log
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 12 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 4} {
      error $message
    }

    global_route -start_incremental
    set released 0
    foreach {match pin} $pins {
      # the log names the pin as the database does, with its brackets escaped
      set name [regsub {/[^/]+$} $pin ""]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "no instance for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr released
        }
      }
    }
    puts "router attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; nets released: $released"
    global_route -end_incremental -allow_congestion
  }
}
