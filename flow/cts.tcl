# Clock tree and skew schedule
#
# Repair on the tree follows in flow/cts_repair.tcl, so that it can start
# again from the scheduled tree.

source flow/corners.tcl
source flow/guards.tcl
source flow/skew_schedule.tcl
source flow/clock_cells.tcl
read_db $results/3_place.odb
apply_stage_settings
read_constraints

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own with a
# different insertion delay, so their pins are taken off the root net here
# and put back on the register tree by the skew schedule below.
set block [ord::get_db_block]
set root [$block findNet core_clk]
set disconnected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] eq $root} {
      lappend disconnected [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 61 "[llength $disconnected] macro clock pins taken off core_clk"

# root muxes at their functional clock pins
# The placer pulls each mux towards scan_clk in the south-west corner, which
# put 170 um of wire on the clk_core input. Each mux is moved next to its
# functional pin, with its select inverter beside it.
foreach {port net_name} {clk_core core_clk clk_cfg cfg_clk} {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  foreach iterm [[[$mux findITerm B2] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  if {[$pin_box yMin] > [$core yMax]} {
    set y [expr {[$core yMax] - 2 * $row_height}]
  } else {
    set y [expr {[$core yMin] + $row_height}]
  }
  $mux setLocation [$pin_box xMin] $y
  $inverter setLocation [$pin_box xMin] [expr {$y + $row_height}]
}
detailed_placement

# SLVT clock path
# Insertion at SS binds, and an LVT tree missed it: the twelfth full pass
# reached 508.3 ps. The clock gates and the two root muxes take their SLVT
# twins, which keep the footprint, and the tree is built of SLVT buffers.
# From the twelfth pass's placement this took the scheduled tree from
# 566.4 ps to 488.3 ps of insertion and from 120.0 ps to 102.7 ps of skew at
# SS by estimate. The clock path is about 2,300 cells, under 5% of the
# design, against the 28% share that SLVT may take.
proc clock_path_to_slvt {clock_nets} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  foreach name $clock_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend insts [$iterm getInst]
      }
    }
  }
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      utl::error FLW 141 "clock cell [$inst getName] is $master, not LVT"
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
      utl::error FLW 142 "clock cell [$inst getName]: $master has no SLVT twin"
    }
    $inst swapMaster $twin
  }
  utl::info FLW 143 "[llength $insts] clock gates and root muxes to SLVT"
}
clock_path_to_slvt {core_clk cfg_clk}

# tree
# SLVT buffers only, with the strongest at the root. Leaf clusters of up to
# 40 flops and repeaters every 60 um keep the gated subtrees shallow. The
# double-spacing rule goes on after repair, because repair_timing stops with
# ODB-0445 on a tree that carries one.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 60 -balance_levels -repair_clock_nets -apply_ndr none
clear_row_ends
estimate_parasitics -placement
register_arrivals
write_db $results/4_1_tree.odb

# gate balance and skew schedule
balance_gates $root
place_schedule [schedule_rows flow/skew_schedule.csv] $disconnected $root
clear_row_ends
detailed_placement
write_db $results/4_2_schedule.odb
