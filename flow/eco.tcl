# Timing ECO on the routed database, without routing
#
# Global-route parasitics overstate the clock wires' capacitance (the
# clock rule doubles their spacing, which the per-layer estimate does not
# see), so the ungated register leaves come out about 30 ps earlier after
# extraction at FF, the gated and macro leaves only about 15 ps earlier.
# In the third full pass that moved FF hold by -2.5 ps on average and by
# -21 ps or worse on 1% of the endpoints, and 102 endpoints missed hold at
# sign-off by up to 10.4 ps, although global-route repair had left all but
# two above 10 ps. A wider margin there would have buffered about 36,000
# endpoints (18,000 sit between 10 and 15 ps).
#
# This stage therefore extracts the routed wires, reads the functional
# constraints at both corners and then the shift view (flow/views.tcl), and
# mends what misses by exchanging cells for their twins at another
# threshold voltage. The kit draws the three flavours of a cell alike but
# for the threshold layer, so no wire changes and no net is routed again:
#   - setup: cells on a failing path move from LVT to their SLVT twin;
#   - slew: drivers of nets over 300 ps move from LVT to their SLVT twin,
#     registers only where every path from them holds with room;
#   - hold: cells on a failing path move from LVT or SLVT to their RVT
#     twin, the slowest first, where the setup slack through the cell
#     leaves room for the slower twin.
# The twins' abstracts are compared before a swap; a pair that differs in
# anything but its name and threshold layer is refused.
# Every figure goes to the log and to reports/5_3_eco.txt. With nothing to
# mend, the database is written unchanged.

source flow/corners.tcl
source flow/guards.tcl
source flow/views.tcl
source flow/rvt.tcl
source flow/skew_schedule.tcl
source flow/schedule_taps.tcl
read_db $results/5_2_schedule.odb
read_rvt_abstracts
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

# parasitics of the routed wires, extracted in a session of their own
# (flow/eco_extract.tcl): extraction here would drop the router's patches
# from the database that this stage writes. In the first run of this stage
# it did, and sign-off's LVS found 33 patches of the database missing from
# the GDS.
read_routed_spef $results/5_3_eco_routed.spef

# scheduled offsets after the schedule stage, from this extraction
set nominal [register_arrivals]
set schedule_error 0.0
foreach tap [scheduled_taps [schedule_rows flow/skew_schedule.csv]] {
  lassign $tap inst sink intent
  set offset [expr {[get_property [get_pins $sink] arrival_max_rise] - $nominal}]
  set schedule_error [expr {max($schedule_error, abs($offset - $intent))}]
  eco_note [format "schedule: %s %+.1f ps, intent %+d ps, tap %s" $sink $offset $intent [[$inst getMaster] getName]]
}
eco_note [format "schedule: largest error %.1f ps" $schedule_error]

# Margins kept at this stage. The final stage extracts again and its
# figures matched sign-off's to 0.1 ps in the third full pass.
set hold_margin 3.0
set setup_margin 1.0
# Setup slack that a hold swap must leave through the cell: the RVT twin is
# slower at SS by about its own delay again in the worst case, so the guard
# is twice the cell's delay on the hold path plus a fixed reserve.
set setup_reserve 15.0

# Worst setup and hold slack of each scene, read from the worst path as the
# path reports have it (sta::worst_slack kept a stale figure here after
# input delays were added)
proc scene_slacks {} {
  set text {}
  foreach scene [all_timing_scenes] {
    set slacks {}
    foreach min_max {max min} {
      # one worst path for each path group
      set worst ""
      foreach path [find_timing_paths -path_delay $min_max -scenes $scene] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    lappend text [format "%s setup %s hold %s" $scene {*}$slacks]
  }
  return [join $text ", "]
}

# Twin master of an instance at another threshold, or NULL. The twins'
# abstracts must agree in everything but the name and threshold layer.
proc twin_master {inst flavour} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$twin eq "NULL" || $twin eq $master} {
    return NULL
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return NULL
    }
    set a [$mterm getBBox]
    set b [$other getBBox]
    if {[$a xMin] != [$b xMin] || [$a yMin] != [$b yMin] || [$a xMax] != [$b xMax] || [$a yMax] != [$b yMax]} {
      return NULL
    }
  }
  return $twin
}

# Failing endpoints over the scenes, as a dict of endpoint name to
# {slack choice}, where choice is what the given procedure makes of the
# endpoint's worst path. The timer's path objects last only until its next
# search (a slack query included), so each path is first copied as a list of
# points {pin port output arrival}, and judged after the searches.
proc failing_endpoints {min_max margin judge} {
  set worst [dict create]
  foreach scene [all_timing_scenes] {
    foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[dict exists $worst $name] && $slack >= [lindex [dict get $worst $name] 0]} {
        continue
      }
      set points {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set port [$pin is_top_level_port]
        lappend points [list [get_full_name $pin] $port \
          [expr {!$port && [get_property $pin direction] eq "output"}] [get_property $point arrival]]
      }
      dict set worst $name [list $slack $points]
    }
  }
  dict for {name found} $worst {
    dict set worst $name [list [lindex $found 0] [$judge [lindex $found 1]]]
  }
  return $worst
}

eco_note "before: [scene_slacks]"

# setup: SLVT twins along each failing path
proc setup_choice {points} {
  set cells {}
  foreach point $points {
    lassign $point pin_name port output arrival
    if {!$output} {
      continue
    }
    set inst [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {DFF|SDF|ICG|DHL|DLL} $master] || ![string match *_ASAP7_75t_L $master]} {
      continue
    }
    if {[twin_master $inst SL] ne "NULL"} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set failing [failing_endpoints max $setup_margin setup_choice]
  if {![dict size $failing]} {
    break
  }
  eco_note "setup round $round: [dict size $failing] endpoints under $setup_margin ps"
  set cells {}
  dict for {name found} $failing {
    lappend cells {*}[lindex $found 1]
  }
  set changed 0
  foreach name [lsort -unique $cells] {
    set inst [$block findInst $name]
    set twin [twin_master $inst SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      lappend swapped $name
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
eco_note "setup: [llength $swapped] cells moved to SLVT: [lrange $swapped 0 20]"

# slew: drivers of nets near the limit move to SLVT
# Detailed routing can stretch a net well past its global-route estimate. In
# the fifth full pass an INVx1 drove 93 um of wire to an output buffer and
# reached 321.9 ps at SS against the kit's 320 ps. The SLVT twin drives the
# same wire with a faster edge. The search tightens the limit to 300 ps in
# this session only, which writes no constraints.
set slew_search 300.0
proc slew_pins {limit path} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $path
  set pins {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      close $handle
      utl::error FLW 97 "unread line in $path: $line"
    }
    lappend pins $pin
  }
  close $handle
  return [lsort -unique $pins]
}
set slew_drivers [dict create]
foreach name [slew_pins $slew_search $reports/5_3_eco_slew.txt] {
  set pin [get_pins -quiet $name]
  set driver {}
  if {[llength $pin] == 1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} {
    eco_note "slew: $name has no single cell driver, left"
    continue
  }
  dict lappend slew_drivers [sta::sta_to_db_inst [[lindex $driver 0] instance]] $name
}
# Registers keep their threshold unless every path from them holds by
# register_hold_room, since their clock-to-output sets hold. In the ninth
# full pass an SDFHx1 drove 98 um of wire to an inverter and reached
# 326.1 ps at SS against 320 ps, while its paths held by 128 ps at SS.
set register_hold_room 30.0
proc output_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set slew_cells [dict create]
dict for {inst names} $slew_drivers {
  set master [[$inst getMaster] getName]
  set twin [twin_master $inst SL]
  set register [regexp {DFF|SDF|DHL|DLL} $master]
  if {[regexp {ICG} $master] || ![string match *_ASAP7_75t_L $master] || $twin eq "NULL"
      || ($register && [output_hold_slack $inst] < $register_hold_room)} {
    eco_note "slew: [$inst getName] $master left ([llength $names] pins)"
    continue
  }
  $inst swapMaster $twin
  dict set slew_cells [$inst getName] 1
  eco_note "slew: [$inst getName] $master to SLVT ([lindex $names 0] and [expr {[llength $names] - 1}] more)"
}
eco_note "slew: [llength [slew_pins $slew_search $reports/5_3_eco_slew.txt]] pins still over $slew_search ps"

# Setup slack through each cell output, read in the functional view and
# kept for the shift rounds, where the functional clocks are stopped.
proc functional_setup_slack {pin} {
  global setup_cache shift_view
  set name [get_full_name $pin]
  if {$shift_view} {
    if {![dict exists $setup_cache $name]} {
      return -1e9
    }
    return [dict get $setup_cache $name]
  }
  return [get_property $pin slack_max]
}

# hold: RVT twins along each failing path, one cell per path and round,
# the slowest cell whose setup slack leaves room for the change
proc hold_choice {points} {
  global setup_reserve slew_cells
  set best ""
  set best_weight -1
  set previous ""
  set index -1
  foreach point $points {
    lassign $point pin_name port output arrival
    set delay [expr {$previous eq "" ? 0 : $arrival - $previous}]
    set previous $arrival
    incr index
    if {!$output} {
      continue
    }
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    # The launching register (the path's first point) counts at a quarter
    # of its delay, so that it is taken last: its clock-to-output delay
    # serves every path from it.
    set launch [expr {$index == 0}]
    if {[regexp {ICG} $master] || [string match *_ASAP7_75t_R $master] || [dict exists $slew_cells [$inst getName]]} {
      continue
    }
    if {[twin_master $inst R] eq "NULL"} {
      continue
    }
    if {[functional_setup_slack $pin] < 2.0 * $delay + $setup_reserve} {
      continue
    }
    set weight [expr {$launch ? $delay / 4.0 : $delay}]
    if {$weight > $best_weight} {
      set best [$inst getName]
      set best_weight $weight
    }
  }
  return $best
}

proc mend_hold {view} {
  global hold_margin block slowed
  for {set round 1} {$round <= 8} {incr round} {
    set failing [failing_endpoints min $hold_margin hold_choice]
    if {![dict size $failing]} {
      return
    }
    eco_note "hold $view round $round: [dict size $failing] endpoints under $hold_margin ps"
    set changed 0
    set done {}
    dict for {name found} $failing {
      lassign $found slack choice
      if {$choice eq "" || [dict exists $done $choice]} {
        continue
      }
      dict set done $choice 1
      set inst [$block findInst $choice]
      set from [[$inst getMaster] getName]
      $inst swapMaster [twin_master $inst R]
      lappend slowed $choice
      incr changed
      eco_note [format "  %s %.1f ps: %s %s to RVT" $name $slack $choice $from]
    }
    if {!$changed} {
      break
    }
  }
  set left [failing_endpoints min $hold_margin hold_choice]
  if {[dict size $left]} {
    eco_note "hold $view: [dict size $left] endpoints still under $hold_margin ps"
    dict for {name found} $left {
      eco_note [format "  left: %s %.1f ps" $name [lindex $found 0]]
    }
  }
}

set slowed {}
set shift_view 0
mend_hold functional
eco_note "after the functional rounds: [scene_slacks]"

# Keep every cell output's functional setup slack for the shift rounds.
set setup_cache [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  dict set setup_cache [get_full_name $pin] [get_property $pin slack_max]
}

# The shift view comes last, since it can't be taken off again.
read_shift_view
set shift_view 1
eco_note "shift view: [scene_slacks]"
mend_hold shift
eco_note "hold: [llength [lsort -unique $slowed]] cells moved to RVT"
eco_note "after the edits, in the shift view: [scene_slacks]"

file delete $results/5_3_eco_routed.spef
close $eco_report
write_db $results/5_3_eco.odb
