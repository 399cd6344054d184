# Clock gate balance and macro clock schedule on the built tree
#
# Both steps hang pins back on the register tree through a buffer of their
# own (an SLVT BUFx12f, as the tree), placed next to the driver of the net it taps, so the
# tapped net sees one more input pin and the long wire is the buffer's own.
# Targets are counted from the mean arrival at the register clock pins at SS.

proc schedule_rows {path} {
  set rows {}
  set handle [open $path]
  gets $handle
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    lappend rows [list [lindex $fields 0] [lindex $fields 1]]
  }
  close $handle
  return $rows
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# mean, earliest and latest arrival at the register clock pins
proc register_arrivals {} {
  set total 0.0
  set count 0
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  utl::info FLW 70 [format "clk_core register clock pins at SS: mean %.1f ps, %.1f to %.1f ps" $mean $earliest $latest]
  return $mean
}

# Tap nets: every buffered net of the clk_core tree above the clock gates
proc tree_taps {root} {
  set taps {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      # dummy loads of the tree drive nothing
      set output [[output_iterm $inst] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend taps [list $output $inst]
      lappend pending $output
    }
  }
  return $taps
}

# Tap buffer spots
#
# Buffers that join one tap would all start 2 um east of it, and the
# legalizer then packs them side by side. In the eleventh full pass 17 of
# them stood in three rows over 7 um, and the static drop on VDD under them
# was 2.13%, past the specification's 2%. Each tap buffer therefore takes a
# spot of its own on a grid of 4 um by two rows, the free spot nearest
# 2 um east of its tap, outside the macros. The spots of tap buffers already
# in the database are taken when the first buffer of a run is placed.
proc tap_spot_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row yMax] - [$row yMin]}]
  set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  return [list [expr {4 * $dbu}] [expr {2 * $row_height}] $row_base]
}

proc tap_spot_key {x y} {
  lassign [tap_spot_grid] pitch_x pitch_y row_base
  return "[expr {int(round(double($x) / $pitch_x))}],[expr {int(round(double($y - $row_base) / $pitch_y))}]"
}

proc tap_spots_init {} {
  if {[info exists ::tap_spots]} {
    return
  }
  set ::tap_spots [dict create]
  set ::tap_spot_of [dict create]
  set block [ord::get_db_block]
  set ::tap_spot_blocks {}
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::tap_spot_blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[regexp {^(gate|skew|leaf|gated)_tap_[0-9]+$} [$inst getName]]} {
      lassign [$inst getLocation] x y
      set key [tap_spot_key $x $y]
      dict set ::tap_spots $key [$inst getName]
      dict set ::tap_spot_of [$inst getName] $key
    }
  }
}

# places buffer on the free spot nearest 2 um east of the tap at x y
proc tap_spot_place {buffer x y} {
  tap_spots_init
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [tap_spot_grid] pitch_x pitch_y row_base
  set name [$buffer getName]
  if {[dict exists $::tap_spot_of $name]} {
    set ::tap_spots [dict remove $::tap_spots [dict get $::tap_spot_of $name]]
    set ::tap_spot_of [dict remove $::tap_spot_of $name]
  }
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  lassign [split [tap_spot_key [expr {$x + 2 * $dbu}] $y] ,] grid_x grid_y
  # candidate offsets in grid steps, nearest first by distance in um
  set candidates {}
  for {set i -4} {$i <= 4} {incr i} {
    for {set j -6} {$j <= 6} {incr j} {
      lappend candidates [list [expr {abs($i) * $pitch_x + abs($j) * $pitch_y}] $i $j]
    }
  }
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
    lassign $candidate distance i j
    set spot_x [expr {($grid_x + $i) * $pitch_x}]
    set spot_y [expr {$row_base + ($grid_y + $j) * $pitch_y}]
    set key "[expr {$grid_x + $i}],[expr {$grid_y + $j}]"
    if {[dict exists $::tap_spots $key]} {
      continue
    }
    if {$spot_x < [$core xMin] || $spot_x + $width > [$core xMax] || \
        $spot_y < [$core yMin] || $spot_y + $height > [$core yMax]} {
      continue
    }
    set blocked 0
    foreach box $::tap_spot_blocks {
      lassign $box x0 y0 x1 y1
      if {$spot_x + $width > $x0 && $spot_x < $x1 && $spot_y + $height > $y0 && $spot_y < $y1} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    dict set ::tap_spots $key $name
    dict set ::tap_spot_of $name $key
    $buffer setLocation $spot_x $spot_y
    return
  }
  # no free spot within reach: next to the tap, as before
  $buffer setLocation [expr {$x + 2 * $dbu}] $y
}

# Moves each pin to a buffer of its own on the tap net whose arrival, plus
# the buffer and its wire, comes nearest the pin's target. All pins are
# tried together, so each round costs one parasitic estimate. The first
# guess counts 25 ps for the buffer and 0.12 ps/um for its wire, and every
# round corrects a pin's guess by what it measured. Each entry of pins is
# {iterm name target}, and the tap that came closest is kept. An entry may
# carry a fourth field, its own list of tap nets, which replaces taps for
# that pin.
proc tap_pins {pins taps prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set buffer_delay 25.0
  set wire_delay 0.12

  set states {}
  set own_taps [dict create]
  set index 0
  foreach entry $pins {
    lassign $entry iterm name target
    if {[llength $entry] > 3} {
      dict set own_taps $name [lindex $entry 3]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend states [list $name $buffer $target $pin_x $pin_y 0.0 {} {}]
    incr index
  }

  for {set round 0} {$round < 4} {incr round} {
    set open 0
    set updated {}
    foreach state $states {
      lassign $state name buffer target pin_x pin_y bias tried kept
      if {[llength $kept] && [lindex $kept 0] <= 8.0} {
        lappend updated $state
        continue
      }
      set best {}
      set best_error 1e9
      set candidates [expr {[dict exists $own_taps $name] ? [dict get $own_taps $name] : $taps}]
      foreach tap $candidates {
        lassign $tap tap_net arrival x y
        if {[lsearch -exact $tried [$tap_net getName]] >= 0} {
          continue
        }
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$distance > 120.0} {
          continue
        }
        set guess [expr {$arrival + $buffer_delay + $wire_delay * $distance + $bias}]
        if {abs($guess - $target) < $best_error} {
          set best_error [expr {abs($guess - $target)}]
          set best [list $tap_net $x $y $guess]
        }
      }
      if {![llength $best]} {
        lappend updated $state
        continue
      }
      lassign $best tap_net x y guess
      lappend tried [$tap_net getName]
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $tap_net
      tap_spot_place $buffer $x $y
      $buffer setPlacementStatus PLACED
      lappend updated [list $name $buffer $target $pin_x $pin_y $bias $tried $kept $tap_net $x $y $guess]
      incr open
    }
    if {!$open} {
      break
    }

    # a tap buffer on a rail end is measured where it will stay
    clear_row_ends
    estimate_parasitics -placement
    set states {}
    foreach state $updated {
      lassign $state name buffer target pin_x pin_y bias tried kept tap_net x y guess
      if {[llength $state] > 8} {
        set achieved [get_property [get_pins $name] arrival_max_rise]
        set bias [expr {$bias + $achieved - $guess}]
        set error [expr {abs($achieved - $target)}]
        if {![llength $kept] || $error < [lindex $kept 0]} {
          set kept [list $error $tap_net $x $y]
        }
      }
      lappend states [list $name $buffer $target $pin_x $pin_y $bias $tried $kept]
    }
  }

  # back to the closest tap where a later guess was worse
  foreach state $states {
    lassign $state name buffer target pin_x pin_y bias tried kept
    lassign $kept error tap_net x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne $tap_net} {
      $input disconnect
      $input connect $tap_net
      tap_spot_place $buffer $x $y
    }
  }
  clear_row_ends
  estimate_parasitics -placement
}

proc tree_tap_list {root} {
  set taps {}
  foreach tap [tree_taps $root] {
    lassign $tap net inst
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend taps [list $net $arrival $x $y]
  }
  return $taps
}

# register clock pins below a clock gate, through the buffers of its subtree
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        set sinks [concat $sinks [gated_sinks $output]]
      }
    } elseif {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Clock gates
#
# The tree builder balances the gated subtrees against each other only
# coarsely, and whole subtrees came out up to 80 ps from the mean. A gate
# whose registers sit more than 15 ps from the mean is moved to a tap that
# shifts its clock input by that difference.
proc balance_gates {root} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set nominal [register_arrivals]
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $clock_pin clocks]
    if {[lsearch -exact [get_full_name $clocks] clk_core] < 0} {
      continue
    }
    set total 0.0
    set count 0
    foreach sink [gated_sinks [[$inst findITerm GCLK] getNet]] {
      set total [expr {$total + [get_property [get_pins $sink] arrival_max_rise]}]
      incr count
    }
    if {!$count} {
      continue
    }
    set shift [expr {$total / $count - $nominal}]
    if {abs($shift) > 15.0} {
      set arrival [get_property $clock_pin arrival_max_rise]
      lappend pins [list [$inst findITerm CLK] [$inst getName]/CLK [expr {$arrival - $shift}]]
    }
  }
  utl::info FLW 76 "[llength $pins] clock gates more than 15 ps from the mean"
  if {[llength $pins]} {
    tap_pins $pins [tree_tap_list $root] gate_tap
  }
  register_arrivals
}

# Scheduled macro clocks
#
# The macro clock pins were left off the tree, and each now gets the tap that
# brings it nearest its intent in flow/skew_schedule.csv.
proc place_schedule {rows disconnected root} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set nominal [register_arrivals]

  set pins {}
  foreach entry $disconnected {
    lassign $entry inst_name pin_name
    set intent ""
    foreach row $rows {
      if {[string match [lindex $row 0] "[string map {\\ {}} $inst_name]/$pin_name"]} {
        set intent [lindex $row 1]
        break
      }
    }
    if {$intent eq ""} {
      utl::error FLW 73 "$inst_name/$pin_name has no row in the skew schedule"
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lappend pins [list $iterm $inst_name/$pin_name [expr {$nominal + $intent}]]
  }
  set taps [tree_tap_list $root]
  utl::info FLW 71 "[llength $taps] tap nets in the clk_core tree"
  tap_pins $pins $taps skew_tap

  foreach entry $pins {
    lassign $entry iterm name target
    set achieved [get_property [get_pins $name] arrival_max_rise]
    utl::info FLW 75 [format "%s: offset %+.1f ps, intent %+.1f ps" $name \
      [expr {$achieved - $nominal}] [expr {$target - $nominal}]]
  }
}
