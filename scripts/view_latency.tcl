# Clock arrival at the register clock pins at one corner, for check_views.py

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

# propagated clocks and extracted wires
# The input driver is left out, as in the timing views, so the arrivals
# count from the clock port.
set ::clock_tree_built 1
set file [open constraints/func.sdc]
set lines [split [read $file] "\n"]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell }]
if {[llength $lines] - [llength $kept] != 1} {
  error "expected one set_driving_cell line in constraints/func.sdc"
}
set view_sdc $::env(CHECK_OUT).sdc
set file [open $view_sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $view_sdc
file delete $view_sdc
read_spef $::env(CHECK_SPEF)

# die and register clock pins
set out [open $::env(CHECK_OUT) w]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts $out "die [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}]\
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"

# Only edge-triggered registers count, as for the port budgets' reference
# pin. The macros and the latch-based clock gates are left out.
foreach clock {clk_core clk_cfg} {
  puts $out "period $clock [get_property [get_clocks $clock] period]"
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_masters} {
      continue
    }
    puts $out "sink $clock [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    incr count
  }
  puts $out "end $clock $count"
}
close $out
