# Tap buffers of the scheduled pins on a built tree, each as
# {buffer pin intent}
proc scheduled_taps {rows} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match skew_tap_* [$inst getName]]} {
      continue
    }
    set sink ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set intent ""
    foreach row $rows {
      if {[string match [lindex $row 0] [string map {\\ {}} $sink]]} {
        set intent [lindex $row 1]
      }
    }
    if {$sink eq "" || $intent eq ""} {
      utl::error FLW 131 "[$inst getName] drives no scheduled pin"
    }
    lappend taps [list $inst $sink $intent]
  }
  if {[llength $taps] != 12} {
    utl::error FLW 132 "[llength $taps] tap buffers found, 12 expected"
  }
  return $taps
}
