# Proof of the shift-mode hold exception on the crossing D pins

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x256}

proc fail {message} {
  puts "SHIFT FAIL $message"
  exit 1
}

# libraries and design
set seq_libraries {}
foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {LVT SLVT RVT} {
    set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${issue}.lib*]
    read_liberty $library
    if {$group eq "SEQ"} {
      lappend seq_libraries $library
    }
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(SHIFT_SDC)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

foreach name {shift_crossing_launch shift_crossing_d_pins} {
  if {![info exists $name] || [llength [set $name]] == 0} {
    fail "the shift constraints define no $name"
  }
}

# next-state functions of the scan flops, as Liberty gives them
set next_state [dict create]
foreach library $seq_libraries {
  set text [exec cat $library]
  foreach {match cell} [regexp -all -inline {cell \((\S+)\)} $text] {
    set start [string first $match $text]
    set end [string first "cell (" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    if {[regexp {next_state : "([^"]*)"} [string range $text $start $end] -> function]} {
      dict set next_state $cell $function
    }
  }
}
if {[info exists ::next_state_edit]} {
  dict for {cell function} $::next_state_edit {
    dict set next_state $cell $function
  }
}

# Evaluate a Liberty function with * as and, + as or and ! as not.
proc evaluate {function values} {
  set expression [string map {* && + ||} $function]
  dict for {name value} $values {
    set expression [regsub -all "\\m$name\\M" $expression $value]
  }
  if {[regexp {[A-Za-z]} $expression]} {
    fail "function '$function' has an input that is not D, SI or SE"
  }
  return [expr $expression]
}

# A master passes when, with SE at 1, its next state follows SI and never D.
proc takes_si {function} {
  foreach si {0 1} {
    set with_d0 [evaluate $function [dict create SE 1 SI $si D 0]]
    set with_d1 [evaluate $function [dict create SE 1 SI $si D 1]]
    if {$with_d0 != $with_d1} {
      return 0
    }
    lappend by_si $with_d0
  }
  return [expr {[lindex $by_si 0] != [lindex $by_si 1]}]
}

# every covered D pin
set masters [dict create]
set checked 0
foreach pin $shift_crossing_d_pins {
  set name [get_full_name $pin]
  if {[get_property $pin lib_pin_name] ne "D"} {
    fail "$name is not a D pin"
  }
  set instance [$pin instance]
  set master [[$instance cell] name]
  if {![dict exists $next_state $master]} {
    fail "$name: $master has no next-state function in the sequential libraries"
  }
  set enable [$instance find_pin SE]
  if {$enable eq "NULL" || $enable eq ""} {
    fail "$name: $master has no SE pin"
  }
  set value [sta::pin_sim_logic_value $enable]
  if {$value ne "1"} {
    fail "$name: SE is $value in shift mode, not 1"
  }
  dict incr masters $master
  incr checked
}
dict for {master count} $masters {
  set function [dict get $next_state $master]
  if {![takes_si $function]} {
    fail "$master ($count pins): next state '$function' depends on D or ignores SI with SE at 1"
  }
  puts [format "SHIFT %-22s %6d D pins, SE at 1, next state %s" $master $count $function]
}
puts "SHIFT PASS $checked D pins under the exception, from [llength $shift_crossing_launch] launching flops: each flop loads SI in shift"
exit 0
