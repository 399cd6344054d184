# Skew schedule and clock leaves on the routed database
#
# From the extracted wires of the routed database, three mends:
#   - early register leaves step to slower threshold twins of their
#     buffers, which keep the footprint, so that the spread of the register
#     clock pins closes (see the section on early leaves below);
#   - routing moves the scheduled macro clock pins against the register
#     mean (5 to 35 ps early in the fifth and sixth passes), so each pin's
#     tap buffer is corrected, first by a threshold twin, and a pin that
#     no twin brings within the goal gets another buffer size;
#   - each logic cell that drives a pin over 300 ps of slew at SS takes the
#     next drive strength.
# Resized cells are placed again with every other cell locked, and the
# whole design is then routed again from its guides (about 29 GB).

source flow/corners.tcl
source flow/guards.tcl
source flow/views.tcl
source flow/rvt.tcl
source flow/skew_schedule.tcl
source flow/schedule_taps.tcl
read_db $results/5_2_route.odb
read_rvt_abstracts
apply_stage_settings
set ::clock_tree_built 1
read_constraints
read_routed_spef $results/5_2_schedule_routed.spef

set block [ord::get_db_block]
set schedule_report [open $reports/5_2_schedule.txt w]
proc schedule_note {text} {
  global schedule_report
  puts $schedule_report $text
  flush $schedule_report
  utl::info FLW 130 $text
}

# The goal leaves half the 20 ps limit for the second extraction.
set goal_ps 10.0
set limit_ps 20.0
# The macros' clock pins carried 60 to 136 ps of slew at SS after routing
# in the sixth pass. They are not held to the registers' 60 ps, and a
# candidate may raise a pin's slew by 20 ps at most.
set slew_rise_ps 20.0
set flavours {L R SL}
# Other sizes were left off while no other cell of this stage needed a
# route. Since the slew drivers below are routed again anyway, they are
# tried for every pin that no twin brings within the goal: in the
# thirteenth full pass, with an SLVT tree and the leaf trim, the twins left
# five of twelve pins 20.7 to 29.1 ps from intent.
set sizes {BUFx12f BUFx10 BUFx8 BUFx6f BUFx4f BUFx16f BUFx24}

# early register leaves on the routed tree
# Skew is the spread between the latest and the earliest register clock
# pin. After routing, the earliest pins of the twelfth full pass lay 58 ps
# before the mean, on leaves that the leaf balance had hung on early taps,
# while the latest lay 48 ps after it. The tree's cells are SLVT, and each
# has LVT and RVT twins of its footprint, so a leaf can be made later
# without any new wire. For every leaf whose earliest register sits more
# than trim_window_ps before the latest register of the tree, the leaf's
# driver and the buffers above it that feed that leaf alone step to slower
# twins, one swap at a time, as long as a swap brings the leaf's earliest
# register nearer the window and leaves its latest one inside it.
set trim_window_ps 60.0
proc leaf_drivers {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [output_iterm_of_net [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] [get_full_name $pin]
  }
  return $leaves
}
proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc leaf_span {pins} {
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
# the leaf driver and the buffers above it whose output feeds one input
# only; a clock gate that drives registers is left, since its other leaves
# would move with it
proc leaf_chain {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  set chain [list $inst]
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [output_iterm_of_net $net]
    if {$loads != 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
  }
  return $chain
}
proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]]
}
proc trim_early_leaves {window} {
  set leaves [leaf_drivers]
  set late -1e9
  set early 1e9
  dict for {name pins} $leaves {
    lassign [leaf_span $pins] low high
    set late [expr {max($late, $high)}]
    set early [expr {min($early, $low)}]
  }
  schedule_note [format "leaf trim: %d leaves, register clock pins %.1f to %.1f ps, window %.0f ps" \
    [dict size $leaves] $early $late $window]
  set floor [expr {$late - $window}]
  set trimmed 0
  set swaps 0
  dict for {name pins} $leaves {
    lassign [leaf_span $pins] low high
    if {$low >= $floor} {
      continue
    }
    set before $low
    set chain [leaf_chain [[ord::get_db_block] findInst $name]]
    while {$low < $floor} {
      set best {}
      foreach inst $chain {
        set master [$inst getMaster]
        set twin [slower_twin $master]
        if {$twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        lassign [leaf_span $pins] new_low new_high
        $inst swapMaster $master
        if {$new_high <= $late && $new_low > $low && (![llength $best] || $new_low > [lindex $best 1])} {
          set best [list $inst $new_low $new_high $twin]
        }
      }
      if {![llength $best]} {
        break
      }
      lassign $best inst low high twin
      $inst swapMaster $twin
      incr swaps
    }
    if {$low > $before} {
      incr trimmed
      schedule_note [format "leaf trim: %s %.1f to %.1f ps" $name $before $low]
    }
  }
  set early 1e9
  dict for {name pins} $leaves {
    set early [expr {min($early, [lindex [leaf_span $pins] 0])}]
  }
  schedule_note [format "leaf trim: %d leaves later by %d swaps, earliest register clock pin %.1f ps, latest %.1f ps" \
    $trimmed $swaps $early $late]
}
trim_early_leaves $trim_window_ps

set nominal [register_arrivals]
set taps [scheduled_taps [schedule_rows flow/skew_schedule.csv]]

proc offset_of {sink} {
  global nominal
  return [expr {[get_property [get_pins $sink] arrival_max_rise] - $nominal}]
}

proc sink_slew {sink} {
  return [get_property [get_pins $sink] slew_max]
}

# Candidates rank by reaching the goal, then, among those that reach it,
# by keeping the footprint, then by error. A candidate is {error kind master offset}, kind 0 for a
# threshold twin and 1 for another size.
proc better {candidate other} {
  global goal_ps
  foreach a [list $candidate $other] {
    lassign $a error kind
    set reach [expr {$error <= $goal_ps}]
    lappend scores [list [expr {$reach ? 0 : 1}] [expr {$reach ? $kind : 0}] $error]
  }
  lassign $scores mine theirs
  foreach x $mine y $theirs {
    if {$x != $y} {
      return [expr {$x < $y}]
    }
  }
  return 0
}

# Best master for each pin. Every candidate's arrival is read with the
# present wires, which a resized buffer's new pins change only slightly.
set resized {}
foreach tap $taps {
  lassign $tap inst sink intent
  set original [$inst getMaster]
  set before [offset_of $sink]
  set error [expr {abs($before - $intent)}]
  if {$error <= $goal_ps} {
    schedule_note [format "%s: %+.1f ps, intent %+d ps, kept %s" $sink $before $intent [$original getName]]
    continue
  }
  regexp {^(.*)_ASAP7_75t_(L|SL|R)$} [$original getName] -> own_size
  set tried [lsort -unique [concat [list $own_size] $sizes]]
  set best [list $error 0 $original $before]
  set slew_bound [expr {[sink_slew $sink] + $slew_rise_ps}]
  foreach size $tried {
    foreach flavour $flavours {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
      if {$master eq "NULL" || $master eq $original} {
        continue
      }
      $inst swapMaster $master
      set offset [offset_of $sink]
      set candidate [list [expr {abs($offset - $intent)}] [expr {$size ne $own_size}] $master $offset]
      if {[sink_slew $sink] <= $slew_bound && [better $candidate $best]} {
        set best $candidate
      }
    }
  }
  lassign $best error kind master offset
  $inst swapMaster $master
  if {$kind} {
    lappend resized $inst
  }
  schedule_note [format "%s: %+.1f ps, intent %+d ps, %s to %s, %+.1f ps" $sink $before $intent \
    [$original getName] [$master getName] $offset]
}

# slew drivers at their threshold limit
# The threshold ECO (flow/eco.tcl) mends slew by SLVT twins, which keep the
# footprint, but a cell that is SLVT already has no twin left, and an x1
# driver of a long net can stay over the limit after its swap. So every
# logic cell that drives a pin over slew_limit_ps gets the next drive
# strength of its own function and threshold here, and joins the resized
# cells, whose nets are routed again. Registers and clock cells are left to
# the threshold ECO.
set slew_limit_ps 300.0
proc drive_steps {master} {
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|SL|R)$} [$master getName] -> base drive suffix flavour]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set steps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $base]x(\[0-9\]+)(f?)_ASAP7_75t_${flavour}\$" [$other getName] -> other_drive]} {
        continue
      }
      if {$other_drive <= $drive || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      lappend steps [list $other_drive $other]
    }
  }
  return [lmap step [lsort -integer -index 0 $steps] {lindex $step 1}]
}

set_max_transition $slew_limit_ps [current_design]
set slew_report $reports/5_2_schedule_slew.txt
report_check_types -max_slew -violators > $slew_report
set slew_pins {}
set handle [open $slew_report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
    close $handle
    utl::error FLW 140 "unread line in $slew_report: $line"
  }
  lappend slew_pins [list $pin $slew]
}
close $handle
set upsized {}
foreach entry $slew_pins {
  lassign $entry name slew
  set pin [get_pins -quiet $name]
  set driver {}
  if {[llength $pin] == 1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} {
    schedule_note "slew: $name $slew ps has no single cell driver, left"
    continue
  }
  set inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
  set master [$inst getMaster]
  if {[lsearch -exact $upsized $inst] >= 0 || [lsearch -exact $resized $inst] >= 0} {
    continue
  }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|BUF[^_]*f_)} [$master getName]] || [[output_iterm $inst] getSigType] eq "CLOCK"} {
    schedule_note "slew: $name $slew ps, driver [$inst getName] [$master getName] left to the threshold ECO"
    continue
  }
  set steps [drive_steps $master]
  if {![llength $steps]} {
    schedule_note "slew: $name $slew ps, driver [$inst getName] [$master getName] has no stronger size"
    continue
  }
  $inst swapMaster [lindex $steps 0]
  lappend upsized $inst
  lappend resized $inst
  schedule_note "slew: $name $slew ps, driver [$inst getName] [$master getName] to [[lindex $steps 0] getName]"
}
schedule_note "slew: [llength $upsized] drivers to a stronger size"

# resized cells: legal places and new wires
# Every other cell is locked while the placer makes room, so only the
# resized cells move. The global router then guides their nets again.
#
# Routing only those nets again left the detailed router with about 2,000
# violations over the whole design after its first two iterations in the
# thirteenth full pass, and it stopped in the third with DRT-1231 on the SE
# pin of a register 35 um from the nearest resized cell, whose net had not been
# touched (twice, once with the resized cells' row neighbours routed again
# as well). Every signal wire is therefore destroyed and the detailed
# router routes the whole design again from the guides, as the route stage
# does; supply nets keep their special wires.
if {[llength $resized]} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        schedule_note "  resized cell's net: [$net getName]"
      }
    }
  }
  global_route -end_incremental
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  schedule_note "$count signal nets routed again for [llength $resized] resized cells"
  detailed_route -output_drc $reports/5_2_schedule_drc.rpt -verbose 1
}
schedule_note "[expr {[llength $resized] - [llength $upsized]}] tap buffers resized, routed again: [expr {[llength $resized] > 0}]"

# offsets with the present wires; flow/eco.tcl measures them again from a
# new extraction
set worst 0.0
foreach tap $taps {
  lassign $tap inst sink intent
  set worst [expr {max($worst, abs([offset_of $sink] - $intent))}]
}
schedule_note [format "largest error before extraction: %.1f ps (limit %.0f ps)" $worst $limit_ps]
close $schedule_report
write_db $results/5_2_schedule.odb
