# Clock arrival at every clk_core sink at one corner, for clock_report.py

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x256}

# libraries of the corner, at the platform's issues
foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {LVT SLVT RVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_DB)

# propagated clocks and parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Without a SPEF, clock wires are estimated on M5 as in the flow. The
# platform's clock estimate of 51 ohm/um put the scheduled macro pins up to
# 125 ps away from where the clock stage had measured them.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# register clock pins and macro clock inputs
set sinks [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && [lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] >= 0} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

set out [open $::env(CHECK_OUT) w]
puts $out "period [get_property [get_clocks clk_core] period]"
dict for {name pin} $sinks {
  puts $out "sink $name [get_property $pin arrival_max_rise] [get_full_name [get_nets -of_objects $pin]]"
}
puts $out "end [dict size $sinks]"
close $out
