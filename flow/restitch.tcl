# Steps on the built tree: late and early leaves, scan chains by clock leaf,
# and unique net names.

# Register clock leaves: each leaf buffer whose net drives only register
# clock pins (and the tree's dummy loads), with its sinks as {iterm x y} and
# the width and height of their box in database units.
proc register_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      # dummy loads of the tree stay on the leaf
      if {![$iterm isInputSignal] || [[output_iterm [$iterm getInst]] getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 4} {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    lappend leaves [list $inst $sinks [expr {[lindex $xs end] - [lindex $xs 0]}] \
      [expr {[lindex $ys end] - [lindex $ys 0]}]]
  }
  return $leaves
}

# Splits a leaf across its longer side: the far half of its sinks moves to
# a copy of the leaf buffer on the same input net, and each buffer goes to
# the centre of its half.
proc split_leaf {inst sinks axis} {
  set block [ord::get_db_block]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set name [$inst getName]_far
  for {set index 2} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr index} {
    set name [$inst getName]_far$index
  }
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [output_iterm $copy] connect $net
  foreach sink [lrange $sorted $half end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach {buffer part} [list $inst [lrange $sorted 0 [expr {$half - 1}]] $copy [lrange $sorted $half end]] {
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / double([llength $part]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Long leaves
#
# Leaves behind clock gates with sparse registers span up to 110 um, and at
# TT their far clock pins reached 100 ps of slew with placement parasitics
# (258 pins over the limit of 60 ps after routing in the third full pass).
# A leaf wider than the limit is split across its longer side, and its far
# half gets a copy of the leaf buffer on the same input net, until no leaf
# is wider (three rounds at most). The leaf balance that follows corrects
# the earlier arrival of the halves.
proc split_long_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach leaf [register_leaves] {
    lassign $leaf inst sinks width height
    if {($width + $height) > $limit * $dbu} {
      lappend leaves [list $inst $sinks [expr {$width >= $height ? 1 : 2}]]
    }
  }
  foreach leaf $leaves {
    split_leaf {*}$leaf
  }
  global_connect
  utl::info FLW 95 "[llength $leaves] register clock leaves wider than $limit um split in two"
  return [llength $leaves]
}

# Leaves with resistive wire
#
# The width bound does not see a compact leaf whose wire winds. In the
# seventh full pass the only clock-pin slew miss at TT (62.7 ps against
# 60 ps on 8 pins) was on clknet_leaf_5_core_clk_regs: 40 flops and a
# dummy load in a box of 16.2 x 10.0 um, under the width bound, whose
# 55.4 um of routed wire ran all on M2 and M3, near the west-edge regfiles.
# At this stage the placement estimate gave that leaf 55.9 um of spanning
# tree and 40.5 ps of slew at its far pins at SS with the leaf's wire taken
# at M2's resistance and capacitance (the worst layer it can land on), and
# 35 other leaves as much or more. Routed like that one, a leaf would reach
# about 1.55 times that estimate at TT. A leaf is therefore split
# when its far pins would exceed 36 ps at SS with M2 wire, which is about
# 56 ps at TT routed on M2 and M3 alone, until none is (three rounds at
# most). The normal wire model is put back afterwards.
proc split_resistive_leaves {limit} {
  set_wire_rc -signal -layer M2
  estimate_parasitics -placement
  set leaves {}
  set worst_split 0.0
  foreach leaf [register_leaves] {
    lassign $leaf inst sinks width height
    set worst 0.0
    foreach sink $sinks {
      set slew [get_property [get_pins [[[lindex $sink 0] getInst] getName]/CLK] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      lappend leaves [list $inst $sinks [expr {$width >= $height ? 1 : 2}]]
      set worst_split [expr {max($worst_split, $worst)}]
    }
  }
  apply_stage_settings
  foreach leaf $leaves {
    split_leaf {*}$leaf
  }
  global_connect
  utl::info FLW 98 [format "%d register clock leaves over %.1f ps of clock-pin slew at SS with M2 wire split in two (worst %.1f ps)" \
    [llength $leaves] $limit $worst_split]
  return [llength $leaves]
}

# Leaves of the ungated clk_core tree
#
# After the gate balance the register clock pins still spread over about
# 100 ps, and the tail comes from leaf buffers of the ungated tree with long
# wires. A leaf whose registers sit more than 20 ps from the mean is moved
# to a tap that shifts it by the difference, as the clock gates were. Only
# leaves whose input is on the ungated tree are moved, so no register leaves
# its clock gate.
proc balance_leaves {root} {
  estimate_parasitics -placement
  set nominal [register_arrivals]
  set pins {}
  set leaf_nets {}
  foreach tap [tree_taps $root] {
    lassign $tap net inst
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
      set total [expr {$total + $arrival}]
      incr count
    }
    if {!$count} {
      continue
    }
    lappend leaf_nets [$net getName]
    set shift [expr {$total / $count - $nominal}]
    if {abs($shift) > 20.0} {
      set pin [get_pins [$inst getName]/A]
      lappend pins [list [$inst findITerm A] [$inst getName]/A \
        [expr {[get_property $pin arrival_max_rise] - $shift}]]
    }
  }
  utl::info FLW 77 "[llength $pins] register leaves more than 20 ps from the mean"
  if {[llength $pins]} {
    # A leaf may tap no leaf net, which rules out its own output.
    set taps {}
    foreach tap [tree_tap_list $root] {
      if {[lsearch -exact $leaf_nets [[lindex $tap 0] getName]] < 0} {
        lappend taps $tap
      }
    }
    tap_pins $pins $taps leaf_tap
  }
  register_arrivals
}

# Leaves behind the clock gates
#
# The gate balance moves whole gated subtrees, but inside a subtree the
# leaves still spread: in the fifth full pass the latest register clock
# pins (up to 494 ps at SS against a mean of 454 ps) were on leaves of the
# refetch window's entry gates. Splitting the leaves from 30 um on made the
# other leaves about 10 ps earlier, and the skew among unscheduled sinks
# grew from 80.6 to 100.7 ps at SS by estimate. A gated leaf whose
# registers sit more than 20 ps from the mean therefore gets a tap of its
# own inside its gate's subtree: a buffered net of the subtree above it,
# never a leaf net and never a net below its own buffer, so no register
# leaves its gate and no loop forms.
proc downstream_nets {net} {
  set nets [list [$net getName]]
  foreach tap [tree_taps $net] {
    lappend nets [[lindex $tap 0] getName]
  }
  return $nets
}

proc register_mean {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

proc balance_gated_leaves {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set nominal [register_arrivals]
  set pins {}
  set before {}
  set late 0
  set early 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set clocks [get_property [get_pins [$gate getName]/CLK] clocks]
    if {[lsearch -exact [get_full_name $clocks] clk_core] < 0} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    # The gate's own output is no tap: an ICGx2 that took the taps of its
    # late leaves slowed all of its subtree, and the latest register clock
    # pin went from 503.7 to 554.6 ps at SS in a scratch build.
    set subtree [tree_tap_list $gated]
    set leaves {}
    set upper {}
    foreach tap $subtree {
      set net [lindex $tap 0]
      if {[register_mean $net] eq ""} {
        lappend upper $tap
      } else {
        lappend leaves $net
      }
    }
    foreach net $leaves {
      if {$net eq $gated} {
        continue
      }
      set shift [expr {[register_mean $net] - $nominal}]
      if {abs($shift) <= 20.0} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set below [downstream_nets $net]
      set taps {}
      foreach tap $upper {
        if {[lsearch -exact $below [[lindex $tap 0] getName]] < 0} {
          lappend taps $tap
        }
      }
      if {![llength $taps]} {
        continue
      }
      set pin [get_pins [$driver getName]/A]
      lappend pins [list [$driver findITerm A] [$driver getName]/A \
        [expr {[get_property $pin arrival_max_rise] - $shift}] $taps]
      lappend before [list $driver $net [[$driver findITerm A] getNet] [expr {abs($shift)}]]
      if {$shift > 0} {
        incr late
      } else {
        incr early
      }
    }
  }
  utl::info FLW 78 "[llength $pins] gated register leaves more than 20 ps from the mean ($late late, $early early)"
  if {![llength $pins]} {
    return
  }
  tap_pins $pins {} gated_tap
  # A tap adds a buffer, so for some leaves every tap is worse than the old
  # input. Such a leaf goes back to its old input and its tap buffer is
  # removed.
  set restored 0
  set index 0
  foreach entry $before {
    lassign $entry driver leaf old_net old_error
    set error [expr {abs([register_mean $leaf] - $nominal)}]
    if {$error > $old_error} {
      set buffer [$block findInst gated_tap_$index]
      set tap_net [$block findNet gated_tap_$index]
      set input [$driver findITerm A]
      $input disconnect
      $input connect $old_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $tap_net
      incr restored
    }
    incr index
  }
  utl::info FLW 79 "[expr {[llength $before] - $restored}] gated leaves tapped, $restored back on their old input"
  estimate_parasitics -placement
  register_arrivals
}

# Scan chains by clock leaf
#
# The chains were stitched by location at placement, before there was a
# tree, so neighbouring flops on a chain often sit on different leaves and
# every such link needed hold buffers (about 21,000 of 26,297 in the first
# tree). Here each chain is laid again on the same flops and ports: flops
# are grouped by the net at their clock pin, leaves are taken from the
# latest to the earliest in bins of 15 ps and nearest first within a bin,
# and flops nearest first within a leaf. A link then either stays on one
# leaf or runs from a later leaf to an earlier one (or within 15 ps), which
# leaves hold margin at both corners. Chain 0 keeps the clk_cfg flops and
# chains 1 to 15 share the clk_core flops, as at placement.
proc nearest_walk {items x y} {
  # items: {name x y payload}; returns payloads nearest first from (x, y)
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered [lindex $item 3]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $ordered
}

proc leaf_order {flops start_x start_y} {
  # leaves with their mean arrival and centre
  set leaves [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
  }
  set keyed {}
  dict for {net members} $leaves {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend keyed [list [expr {$total / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net $members]
  }
  set keyed [lsort -real -decreasing -index 0 $keyed]

  set ordered {}
  set x $start_x
  set y $start_y
  while {[llength $keyed]} {
    # the bin: every leaf within 15 ps of the latest one left
    set latest [lindex $keyed 0 0]
    set bin {}
    set rest {}
    foreach leaf $keyed {
      if {[lindex $leaf 0] >= $latest - 15.0} {
        lappend bin [list [lindex $leaf 3] [lindex $leaf 1] [lindex $leaf 2] $leaf]
      } else {
        lappend rest $leaf
      }
    }
    set keyed $rest
    foreach leaf [nearest_walk $bin $x $y] {
      set items {}
      foreach inst [lindex $leaf 4] {
        lassign [$inst getLocation] fx fy
        lappend items [list [$inst getName] $fx $fy $inst]
      }
      foreach inst [nearest_walk $items $x $y] {
        lappend ordered $inst
        lassign [$inst getLocation] x y
      }
    }
  }
  return $ordered
}

proc chain_head_net {chain} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$in_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  utl::error FLW 90 "scan_in\[$chain\] has no port buffer"
}

proc chain_tail_iterm {chain} {
  set block [ord::get_db_block]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  utl::error FLW 91 "scan_out\[$chain\] has no port buffer"
}

proc restitch_chains {report_path} {
  set block [ord::get_db_block]
  set chain_count [llength [get_ports scan_in*]]
  set cfg_flops {}
  set core_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
    if {[lsearch -exact $clocks clk_cfg] >= 0} {
      lappend cfg_flops $inst
    } elseif {[lsearch -exact $clocks clk_core] >= 0} {
      lappend core_flops $inst
    } else {
      utl::error FLW 92 "[$inst getName] has neither clk_core nor clk_cfg at its clock pin"
    }
  }

  # chains start next to their scan_in pins, which lie on one edge
  set pin [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
  set chains [list [leaf_order $cfg_flops [$pin xMin] [$pin yMin]]]
  set pin [[lindex [[$block findBTerm "scan_in\[1\]"] getBPins] 0] getBBox]
  set core_order [leaf_order $core_flops [$pin xMin] [$pin yMin]]
  set core_chains [expr {$chain_count - 1}]
  set length [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  }

  set report [open $report_path w]
  set chain 0
  set leaf_changes 0
  foreach flops $chains {
    if {![llength $flops]} {
      utl::error FLW 93 "scan chain $chain is empty"
    }
    # The crossings check rejects a chain that ends on the first stage of a
    # synchronizer, so such a flop trades places with its predecessor.
    if {[regexp {_sync\.stage\\?\[0\\?\]} [[lindex $flops end] getName]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    [[lindex $flops 0] findITerm SI] connect [chain_head_net $chain]
    set previous [lindex $flops 0]
    foreach inst [lrange $flops 1 end] {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr leaf_changes
      }
      set previous $inst
    }
    set tail [chain_tail_iterm $chain]
    $tail connect [[$previous findITerm QN] getNet]
    puts $report "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr chain
  }
  close $report
  utl::info FLW 94 "restitched $chain chains by clock leaf: [llength $cfg_flops] clk_cfg flops, [llength $core_flops] clk_core flops, $leaf_changes links between leaves"
}

# Unique names
#
# The scan-enable tree gave each buffer and its output net the same name,
# and a Verilog netlist may not declare both. Each net that shares its name
# with an instance takes the suffix _net.
proc rename_shared_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet ${name}_net] ne "NULL"} {
        utl::error FLW 95 "cannot rename $name: ${name}_net exists"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
  utl::info FLW 96 "$renamed nets renamed apart from their instances"
}

# Buffers left without loads
#
# Placement repair buffered some long scan links. Once the chains are laid
# again such a buffer may drive nothing, and it is removed with its net,
# repeatedly, since its own driver may then drive nothing either.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "NULL"} {
        continue
      }
      # The tree's dummy loads have no output net and stay.
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  utl::info FLW 97 "$removed buffers without loads removed"
}
