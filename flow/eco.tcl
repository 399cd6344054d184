# Timing ECO on the routed database
#
# Global-route parasitics leave a few endpoints that miss hold by some
# picoseconds once the wires are routed (second full pass: -13.4 ps at SS
# and -6.8 ps at FF on scan inputs, and one setup path at -0.19 ps). This
# stage extracts the routed wires, reads the functional constraints at both
# corners and then the shift view (flow/views.tcl), and mends what misses:
#   - setup: cells on a failing path move to their SLVT twin, which has the
#     same footprint and pins, so no wire changes;
#   - hold: a delay buffer goes in front of each failing register pin or
#     output port (after its driver, where the port is the only load), the
#     new cells are legalised with every other cell locked, and only the
#     nets that changed are routed again.
# Every figure goes to the log and to reports/5_3_eco.txt. With nothing to
# mend, the database is written unchanged.
#
# The routing step does not yet work as meant: after the incremental global
# route every net has a guide, and detailed routing routes them all again
# over their own wires (third full pass: 2,232,078 violations at 30% of the
# first pass, when it was stopped). The stage is therefore outside the chain
# to the final database (flow/flow.mk); its edits and figures stand.

source flow/corners.tcl
source flow/guards.tcl
source flow/views.tcl
read_db $results/5_2_route.odb
apply_stage_settings
set ::clock_tree_built 1
read_constraints


set block [ord::get_db_block]
set eco_report [open $reports/5_3_eco.txt w]
proc eco_note {text} {
  global eco_report
  puts $eco_report $text
  flush $eco_report
  utl::info FLW 90 $text
}

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_eco_routed.spef
read_routed_spef $results/5_3_eco_routed.spef

# Margins kept at this stage: sign-off's flat timing read hold up to about
# 5 ps worse than the flow on the first full pass's paths.
set hold_margin 5.0
set setup_margin 1.0
set hold_cell BUFx2_ASAP7_75t_L

proc scene_slacks {} {
  set text {}
  foreach scene [all_timing_scenes] {
    lappend text [format "%s setup %.1f hold %.1f" $scene \
      [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
  }
  return [join $text ", "]
}

# Failing endpoints of one check, as {name {slack pin}} with the worst
# slack over every scene; pin is the timer's object, or "" for a port.
proc failing_endpoints {min_max margin} {
  set worst [dict create]
  foreach scene [all_timing_scenes] {
    foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack [expr {[$pin is_top_level_port] ? "" : $pin}]]
      }
    }
  }
  return $worst
}

eco_note "before: [scene_slacks]"

# Global routing follows every edit from here on, so that only the nets
# that change are routed again.
global_route -start_incremental

# setup: SLVT twins along each failing path
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set failing [failing_endpoints max $setup_margin]
  if {![dict size $failing]} {
    break
  }
  eco_note "setup round $round: [dict size $failing] endpoints under $setup_margin ps"
  set changed 0
  foreach scene [all_timing_scenes] {
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $setup_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {DFF|SDF|ICG|DHL|DLL} $base]} {
          continue
        }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        lappend swapped [$inst getName]
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
}
eco_note "setup: [llength $swapped] cells moved to SLVT: [lrange $swapped 0 20]"

# hold: delay buffers in front of failing register pins and output ports
proc mend_hold {view} {
  global block hold_margin hold_cell added touched_nets
  for {set round 1} {$round <= 4} {incr round} {
    set failing [failing_endpoints min $hold_margin]
    set pins {}
    dict for {name found} $failing {
      lassign $found slack pin
      lappend pins $name $slack $pin
    }
    if {![llength $pins]} {
      return
    }
    eco_note "hold $view round $round: [expr {[llength $pins] / 3}] endpoints under $hold_margin ps"
    foreach {name slack pin} $pins {
      set index [llength $added]
      if {$pin eq ""} {
        # An output port: the buffer goes after the port's driver, when the
        # port is the net's only load.
        set bterm [$block findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set loads 0
        if {$net ne "NULL"} {
          foreach net_pin [$net getITerms] {
            if {[$net_pin isInputSignal]} {
              incr loads
            }
          }
        }
        if {$net eq "NULL" || $loads > 0 || [llength [$net getBTerms]] != 1} {
          eco_note [format "  %s %.1f ps: a port that shares its net, left as it is" $name $slack]
          continue
        }
        insert_buffer -buffer_cell $hold_cell -net [$net getName] \
          -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      } else {
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [list $x $y] \
          -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      }
      # insert_buffer adds a number to the names that it is given, so the
      # new buffer is found as the driver of the endpoint's net.
      set end_net [expr {$pin eq "" ? [$bterm getNet] : [[sta::sta_to_db_pin $pin] getNet]}]
      set buffer NULL
      foreach net_pin [$end_net getITerms] {
        if {[$net_pin isOutputSignal]} {
          set buffer [$net_pin getInst]
        }
      }
      if {$buffer eq "NULL" || ![string match eco_hold_${index}* [$buffer getName]]} {
        utl::error FLW 92 "no ECO buffer eco_hold_$index drives $name after insert_buffer"
      }
      lappend added [$buffer getName]
      foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin getSigType] eq "SIGNAL" && [$buffer_pin getNet] ne "NULL"} {
          lappend touched_nets [[$buffer_pin getNet] getName]
        }
      }
      eco_note [format "  %s %.1f ps: %s" $name $slack [$buffer getName]]
    }
  }
  set left [dict size [failing_endpoints min $hold_margin]]
  if {$left} {
    eco_note "hold $view: $left endpoints still under $hold_margin ps after four rounds"
  }
}
set added {}
set touched_nets {}
mend_hold functional
eco_note "after the functional rounds: [scene_slacks]"
# The shift view comes last, since it can't be taken off again.
read_shift_view
eco_note "shift view: [scene_slacks]"
mend_hold shift
eco_note "hold: [llength $added] delay buffers"

if {[llength $added]} {
  # Only the new cells move: every other cell is locked while the rows are
  # legalised.
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      if {[lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
      }
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 91 "ECO net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
  check_placement -verbose
  global_connect
  require_supplies
}
file delete $results/5_3_eco_routed.spef

# The new nets have no parasitics here; the final stage extracts the whole
# block again and reports its slack (report_stage 6_final).
eco_note "after the edits, in the shift view, new nets without parasitics: [scene_slacks]"
close $eco_report
write_db $results/5_3_eco.odb
