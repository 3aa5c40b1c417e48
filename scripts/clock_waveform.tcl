set simulation $::env(SIMULATION)
if {![file readable $simulation]} {
  puts "MISSING $simulation"
  exit 2
}
source scripts/load_design.tcl

# declared waveforms, as the timer derives them
set divided_clocks {axil_clk axil_clk_out}
set ::sta_report_default_digits 3
sta::redirect_string_begin
report_clock_properties
set properties [sta::redirect_string_end]

set number {-?[0-9]+\.[0-9]+}
set declared {}
set unparsed {}
foreach line [split $properties \n] {
  if {[regexp {^(Clock +Period +Waveform|-+|)$} $line]} {
    continue
  }
  if {[regexp "^(\\S+) +($number) +($number) +($number)( \\(generated\\))?\$" $line -> name period rise fall]} {
    dict set declared $name [list $period $rise $fall]
  } else {
    lappend unparsed $line
  }
}

proc stop_unmeasured {problems} {
  foreach problem $problems {
    puts "UNMEASURED $problem"
  }
  puts "RESULT clock waveform UNMEASURED"
  exit 2
}

set problems {}
foreach line $unparsed {
  lappend problems "clock report line not understood: $line"
}
foreach name [list clk {*}$divided_clocks] {
  if {![dict exists $declared $name]} {
    lappend problems "no clock $name with a waveform"
  }
}
if {[llength $problems] > 0} {
  stop_unmeasured $problems
}
dict for {name waveform} $declared {
  lassign $waveform period rise fall
  puts [format "declared %-14s period %9.3f rise %8.3f fall %8.3f" $name $period $rise $fall]
}

# the gate's output in simulation, from each power-up value of the phase register
set clk_period [lindex [dict get $declared clk] 0]
set measured {}
foreach phase {0 1} {
  if {[catch {exec vvp -n $simulation +period=$clk_period +phase=$phase 2>@1} output]} {
    lappend problems "simulation of phase $phase stopped: [lindex [split $output \n] 0]"
    continue
  }
  foreach line [split $output \n] {
    if {[regexp "^MEASURED phase $phase period ($number) high ($number) low ($number) rise ($number) spread ($number) unknown (\[0-9\]+)\$" \
        $line -> period high low rise spread unknown]} {
      dict set measured $phase [list $period $high $low $rise $spread $unknown]
      puts [format "simulated phase %d  period %9.3f high %8.3f low %8.3f rise %8.3f spread %.3f unknown %d" \
        $phase $period $high $low $rise $spread $unknown]
    } elseif {[regexp {^STOPPED (.*)$} $line -> reason]} {
      dict set measured $phase [list stopped $reason]
      puts "simulated phase $phase  no steady clock: $reason"
    } elseif {$line ne ""} {
      lappend problems "simulation line not understood: $line"
    }
  }
  if {![dict exists $measured $phase]} {
    lappend problems "simulation of phase $phase gave no result"
  }
}
if {[llength $problems] > 0} {
  stop_unmeasured $problems
}

# the rise is compared modulo the core period, because the phase at power-up is free
set tolerance 1.0
set failures 0
foreach name $divided_clocks {
  lassign [dict get $declared $name] period rise fall
  set high [expr {$fall >= $rise ? $fall - $rise : $fall - $rise + $period}]
  set low [expr {$period - $high}]
  dict for {phase result} $measured {
    if {[lindex $result 0] eq "stopped"} {
      puts [format "%-14s phase %d  declared period %.3f rise %.3f high %.3f low %.3f, simulated none  FAIL" \
        $name $phase $period $rise $high $low]
      incr failures
      continue
    }
    lassign $result simulated_period simulated_high simulated_low simulated_rise spread unknown
    set offset [expr {fmod(abs($rise - $simulated_rise), $clk_period)}]
    set offset [expr {min($offset, $clk_period - $offset)}]
    set deviation [expr {max(abs($period - $simulated_period), abs($high - $simulated_high),
      abs($low - $simulated_low), $offset, $spread)}]
    set verdict [expr {$deviation <= $tolerance && $unknown == 0 ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
      incr failures
    }
    puts [format "%-14s phase %d  declared period %.3f rise %.3f high %.3f low %.3f, simulated period %.3f rise %.3f high %.3f low %.3f, off by %.3f  %s" \
      $name $phase $period $rise $high $low $simulated_period $simulated_rise $simulated_high $simulated_low $deviation $verdict]
  }
}
puts "RESULT clock waveform [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures > 0}]
