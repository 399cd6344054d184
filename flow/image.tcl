# Pictures of the block

set database $::env(FLOW_IMAGE_DB)
set image $::env(FLOW_IMAGE)
set view routed
if {[info exists ::env(FLOW_IMAGE_VIEW)]} {
  set view $::env(FLOW_IMAGE_VIEW)
}
if {$view ni {placement clock congestion routed}} {
  utl::error FLW 130 "no picture view named $view"
}
if {![file isfile $database]} {
  utl::error FLW 131 "no database $database"
}
read_db $database
foreach layer {M5 M8 M9} {
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    utl::error FLW 132 "no layer $layer in $database"
  }
}

# The die with room around it for the pin markers. A heat map's legend is
# drawn in the upper right corner of the picture, so those pictures get a
# wider margin to the east to keep it off the core.
proc picture_area {{east 8}} {
  set die [[ord::get_db_block] getDieArea]
  set x0 [ord::dbu_to_microns [$die xMin]]
  set y0 [ord::dbu_to_microns [$die yMin]]
  set x1 [ord::dbu_to_microns [$die xMax]]
  set y1 [ord::dbu_to_microns [$die yMax]]
  return [list [expr {$x0 - 8}] [expr {$y0 - 8}] [expr {$x1 + $east}] [expr {$y1 + 8}]]
}

# placement: macros, pins and cell density
# The density map counts macros as full, so they read at the top of the
# scale. The M1 and M2 rails and the M5 straps are power nets and are hidden
# with the mesh, while the pins on M5 and M7 stay. Cells are left out
# because they add no more than the map does and make the file ten times
# larger.
proc view_placement {image} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  save_image -area [picture_area 32] -resolution 0.25 $image
}

# clock tree: root, trunk, leaf and macro nets over the macro outlines
# Nets are unrouted at this stage, so each one is drawn as lines from its
# driver to its sinks. A sink that drives a clock net itself (buffer,
# inverter, clock gate) is a node of the tree, and any other sink (register,
# macro clock pin, load cell) ends it. Highlight groups are drawn in the
# order of their numbers, so the leaves (dark green) take the lowest and the
# trunk (orange), macro (pink) and root (turquoise) nets are drawn over them.
proc view_clock {image} {
  set block [ord::get_db_block]
  foreach name {core_clk cfg_clk} {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 133 "no clock root net $name"
    }
  }
  if {[$block findInst clkbuf_0_core_clk] eq "NULL"} {
    utl::error FLW 134 "no clock tree in the database (no clkbuf_0_core_clk)"
  }

  set groups {leaf 5 trunk 8 macro 12 root 15}
  set count [dict create root 0 trunk 0 leaf 0 macro 0]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set kind macro
        break
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        set kind leaf
      }
    }
    if {[$net getName] in {core_clk cfg_clk}} {
      set kind root
    }
    dict incr count $kind
    gui::highlight_net [$net getName] [dict get $groups $kind]
  }
  utl::info FLW 135 "clock nets: [dict get $count root] root, [dict get $count trunk] trunk,\
    [dict get $count leaf] leaf, [dict get $count macro] to macro pins"

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  save_image -area [picture_area] -resolution 0.3 $image
}

# global route congestion
# The router keeps its usage and capacity per gcell in the database, so the
# map is read back without routing again. Gcells under 70% are left blank,
# because the map is drawn per gcell (0.57 um) and the lighter ones only
# add noise.
proc view_congestion {image} {
  if {[[ord::get_db_block] getGCellGrid] eq "NULL"} {
    utl::error FLW 136 "no gcell grid, so no congestion data, in the database"
  }
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing DisplayMin 70
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild

  # gcell values beside the picture, and a check that the map has any
  set values [file rootname $image]_congestion.csv
  gui::dump_heatmap Routing $values
  set stream [open $values]
  gets $stream
  set filled 0
  while {[gets $stream line] >= 0} {
    if {[lindex [split $line ,] 4] > 0} {
      incr filled
    }
  }
  close $stream
  if {$filled == 0} {
    utl::error FLW 137 "the congestion map of the database is empty"
  }
  utl::info FLW 138 "$filled gcells in the congestion map, values in $values"

  save_image -area [picture_area 32] -resolution 0.4 $image
}

proc view_routed {image} {
  save_image -resolution 0.5 $image
}

gui::show "view_$view $image" false
