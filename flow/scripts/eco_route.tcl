# detailed route of an ECO on a routed database
# the router can stop with DRT-1231 on a pin of an untouched cell whose neighbour moved or grew (the test
# enable pin of a scheduler flop in the gather's ECO stage of gather-route-4, of a pull flop in the top's). Routing on in the same session
# after that stop left 577 markers, so the stage stops, the cell is listed beside the report, and the next run
# of the stage takes the wires off every net of a listed cell before it routes.
# It can also stop with DRT-0206 when a net's wire misses one of its pins after an iteration (six nets of the
# top's repair in top-eco-3, repair buffers and untouched nets beside them); those nets are listed the same way.

# nets to route again from the listings of earlier runs: every net of a listed cell, and each listed net
proc eco_listed_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set cells [file rootname $report]_no_access.txt
  if {[file exists $cells]} {
    set file [open $cells]
    foreach name [lsort -unique [split [string trim [read $file]] \n]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$cells names no instance $name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
    }
    close $file
  }
  set broken [file rootname $report]_broken_nets.txt
  if {[file exists $broken]} {
    set file [open $broken]
    foreach name [lsort -unique [split [string trim [read $file]] \n]] {
      if {[$block findNet $name] eq "NULL"} {
        error "$broken names no net $name"
      }
      lappend nets $name
    }
    close $file
  }
  return [lsort -unique $nets]
}

# release 0 leaves the listed nets to the caller, which takes their wires off in its own incremental
# global route
proc eco_detailed_route {report {options {-droute_end_iter 12 -verbose 1}} {release 1}} {
  set block [ord::get_db_block]
  if {$release} {
    set names [eco_listed_nets $report]
    if {[llength $names] > 0} {
      global_route -start_incremental
      set released 0
      foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr released
        }
      }
      global_route -end_incremental -allow_congestion
      puts "nets listed by earlier runs: [llength $names]; wires released: $released"
    }
  }

  set log [file rootname $report]_router.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $report {*}$options} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {$message eq "DRT-1231"} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    set file [open [file rootname $report]_no_access.txt a]
    foreach {match pin} $pins {
      # the log names the pin as the database does, brackets escaped
      puts $file [regsub {/[^/]+$} $pin ""]
    }
    close $file
    puts "cells without pin access listed for the next run of the stage"
  } elseif {$message eq "DRT-0206"} {
    set nets [regexp -all -inline -line {^Error: (\S+) \d+ pins? not visited} $text]
    lappend nets {*}[regexp -all -inline -line {checkConnectivity break, net (\S+)} $text]
    set file [open [file rootname $report]_broken_nets.txt a]
    foreach {match net} $nets {
      puts $file $net
    }
    close $file
    puts "nets that missed a pin listed for the next run of the stage"
  }
  error $message
}
