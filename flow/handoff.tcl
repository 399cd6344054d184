# Hand-off views of the final database
#
# HANDOFF_VIEW=abstract writes the LEF abstract; HANDOFF_VIEW=SS, TT or FF
# writes the Liberty timing view of that corner in the functional mode;
# HANDOFF_VIEW=func or shift writes that mode's constraints as the timer
# holds them, with the port budgets' reference pins resolved, so that the
# file needs none of the helpers that constraints/ sources.
# Each corner runs in a session of its own, with only its own libraries:
# with several corners loaded, a timing model written for the fast corner
# took the slow delays and hid its hold figures.

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x256}
set_thread_count $::env(NUM_CORES)

# The cells of the final database are LVT, SLVT and RVT; the macros have a
# typical view only, which serves every corner. The issues are those of the
# platform's own lists.
proc read_corner_libraries {corner} {
  global platform macro_masters
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT SLVT RVT} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Mean of the early and late arrival at the edge-triggered register clock
# pins, rise and fall, in ps from the clock edge
proc mean_register_arrival {clock} {
  global macro_masters
  set fall_edge [expr {[get_property [get_clocks $clock] period] / 2}]
  set rise 0.0
  set fall 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    set rise [expr {$rise + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set fall [expr {$fall + ([get_property $pin arrival_min_fall] + [get_property $pin arrival_max_fall]) / 2 - $fall_edge}]
    incr count
  }
  if {!$count} {
    utl::error FLW 102 "$clock reaches no register"
  }
  return [list [expr {$rise / $count}] [expr {$fall / $count}]]
}

# Sets both clock tree path arcs of a clock port in a written timing model.
proc set_tree_latency {text clock rise fall} {
  set start [string first "pin(\"$clock\") \{" $text]
  if {$start < 0} {
    utl::error FLW 103 "the timing model has no clock pin $clock"
  }
  set position [string first "\{" $text $start]
  set depth 0
  while {1} {
    set char [string index $text $position]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {!$depth} {
        break
      }
    } elseif {$char eq ""} {
      utl::error FLW 104 "pin $clock of the timing model is not closed"
    }
    incr position
  }
  set group [string range $text $start $position]
  set rises [regsub -all {(cell_rise\(scalar\) \{\s*values\(")[^"]*} $group "\\1[format %.5f $rise]" group]
  set falls [regsub -all {(cell_fall\(scalar\) \{\s*values\(")[^"]*} $group "\\1[format %.5f $fall]" group]
  if {$rises != 2 || $falls != 2 || [regexp -all {_clock_tree_path;} $group] != 2} {
    utl::error FLW 105 "pin $clock of the timing model lacks its min and max clock tree path"
  }
  return [string replace $text $start $position $group]
}

if {$view eq "abstract"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/farsund_sbm.lef
} elseif {$view in {func shift}} {
  read_corner_libraries SS
  read_db $results/6_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$view.sdc
  write_sdc -no_timestamp $out/farsund_sbm_$view.sdc
} elseif {$view in {SS TT FF}} {
  read_corner_libraries $view
  read_db $results/6_final.odb
  set ::clock_tree_built 1

  # The timing model is written without the constraints' input driver,
  # because write_timing_model counts the clock port's driving cell into
  # every arc, and a top then reads hold about 25 ps better than flat
  # timing does. The top applies its own drivers.
  set file [open constraints/func.sdc]
  set lines [split [read $file] "\n"]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell }]
  if {[llength $lines] - [llength $kept] != 1} {
    utl::error FLW 101 "expected one set_driving_cell line in constraints/func.sdc"
  }
  set view_sdc $out/func_without_drivers.sdc
  set file [open $view_sdc w]
  puts $file [join $kept "\n"]
  close $file
  read_sdc $view_sdc
  file delete $view_sdc
  read_spef $results/6_final.spef
  write_timing_model -library_name farsund_sbm_$view -cell_name farsund_sbm $out/farsund_sbm_$view.lib

  # clock latency of the model
  # write_timing_model gives a clock port the earliest and the latest sink
  # of its tree (clock gates and scheduled macro pins among them) as min and
  # max clock tree path, 233 and 407 ps at SS in the sixth pass against a
  # register mean of 356 ps. The port budgets count from that mean, so both
  # arcs are set to it, and a top that balances to the view meets them.
  set file [open $out/farsund_sbm_$view.lib]
  set text [read $file]
  close $file
  foreach clock {clk_core clk_cfg} {
    set text [set_tree_latency $text $clock {*}[mean_register_arrival $clock]]
  }
  set file [open $out/farsund_sbm_$view.lib w]
  puts -nonewline $file $text
  close $file
} else {
  utl::error FLW 100 "HANDOFF_VIEW is $view; it must be abstract, func, shift, SS, TT or FF"
}
