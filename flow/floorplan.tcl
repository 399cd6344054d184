# Floorplan of farsund_sbm

source flow/setup.tcl
read_physical_views
read_verilog $results/1_2_yosys.v
link_design farsund_sbm

source flow/scan.tcl
read_constraints

# outline
# cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is the 2:1 outline. A margin of four rows keeps the outer rails
# clear of the pins, so their via stacks reach M9.
# The outline was sized at the RTL freeze for 52% utilization and is held at
# its 690 rows since, because chip integration plans with it. A later RTL
# change only moves the utilization, which the floorplan check bounds.
set row_height 0.27
set margin 1.08
set rows 690
set height [expr {$rows * $row_height}]
set die_height [expr {$height + 2 * $margin}]
set die_width [expr {2.0 * $die_height}]
set width [expr {$die_width - 2 * $margin}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
utl::info FLW 20 [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height $width $height $utilization_pct]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
apply_flow_settings

# pins
source flow/pins.tcl

proc ports_in_order {names} {
  set block [ord::get_db_block]
  set ordered {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
        lappend bits [list $index $port]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 21 "pin file names $name, which is no port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# track offsets and pitches of the platform's make_tracks.tcl
proc on_track {layer position} {
  set offset [dict get {M5 0.012 M7 0.016} $layer]
  set pitch [dict get {M5 0.048 M7 0.064} $layer]
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

set quarter [expr {$die_width / [llength $north_groups]}]
set group_index 0
foreach group $north_groups {
  set ports [ports_in_order $group]
  set span [expr {[llength $ports] * $north_pitch}]
  if {$span > $quarter} {
    utl::error FLW 25 "north group [lindex $group 0] needs $span um, more than its quarter"
  }
  set start [expr {($group_index + 0.5) * $quarter - $span / 2}]
  set index 0
  foreach port $ports {
    set layer [lindex $north_layers [expr {$index % [llength $north_layers]}]]
    set x [on_track $layer [expr {$start + ($index + 0.5) * $north_pitch}]]
    place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
    incr index
  }
  incr group_index
}

set index 0
foreach port $north_centre_pins {
  set layer [lindex $north_layers end]
  set x [on_track $layer [expr {$die_width / 2 + ($index - 0.5) * 2 * $north_pitch}]]
  place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
  incr index
}

set index 0
foreach port [ports_in_order $south_pins] {
  set layer [lindex $south_layers [expr {$index % [llength $south_layers]}]]
  set x [on_track $layer [expr {$south_start + $index * $south_pitch}]]
  place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 22 "port [$bterm getName] has no place in the pin file"
  }
}

# macros
# Each macro has its pins on the west edge (M4), so MY turns them east.
# Pairs are mirrored across a 12 um channel that holds their address, data
# and output registers.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set channel 12.0
proc place_pair {names x y} {
  global channel margin
  set master [[[ord::get_db_block] findInst [lindex $names 0]] getMaster]
  set macro_width [lindex [master_size [$master getName]] 0]
  place_macro -macro_name [lindex $names 0] -location [list [expr {$margin + $x}] [expr {$margin + $y}]] -orientation MY
  place_macro -macro_name [lindex $names 1] \
    -location [list [expr {$margin + $x + $macro_width + $channel}] [expr {$margin + $y}]] -orientation R0
}

set regfiles [macros_of fakeregfile_128x64]
set staging [macros_of fakeram7_64x256]
set tags [macros_of fakeram_256x64]
set landing [macros_of fakeram7_256x256]
if {[llength $regfiles] != 2 || [llength $staging] != 2 || [llength $tags] != 2 || [llength $landing] != 4} {
  utl::error FLW 23 "expected 2 regfiles, 2 staging, 2 tag and 4 landing macros"
}
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
lassign [master_size fakeram7_64x256] staging_width staging_height
lassign [master_size fakeram_256x64] tag_width tag_height
lassign [master_size fakeram7_256x256] landing_width landing_height

# The landing banks sit back to back in the south-east corner, under the
# AXI pins. The staging pair follows to the west with a 2.5 um gap, and the
# tag pair stands 12 um above it, centred on the same channel.
set landing_x [expr {$width - 4 * $landing_width - 2 * $channel}]
place_pair [lrange $landing 0 1] $landing_x 0
place_pair [lrange $landing 2 3] [expr {$landing_x + 2 * $landing_width + $channel}] 0

set staging_x [expr {$landing_x - 2.5 - 2 * $staging_width - $channel}]
if {$staging_x < $regfile_width + $channel} {
  utl::error FLW 24 "the outline is too narrow for the macro row"
}
place_pair $staging $staging_x 0

set channel_centre [expr {$staging_x + $staging_width + $channel / 2}]
place_pair $tags [expr {$channel_centre - $channel / 2 - $tag_width}] [expr {$staging_height + 12.0}]

# The queue-state regfiles stand on the west edge around mid height, pins
# east, so the admission loop is placed against them.
set regfile_gap 4.0
place_macro -macro_name [lindex $regfiles 0] -orientation MY \
  -location [list $margin [expr {$margin + $height / 2 - $regfile_gap / 2 - $regfile_height}]]
place_macro -macro_name [lindex $regfiles 1] -orientation MY \
  -location [list $margin [expr {$margin + $height / 2 + $regfile_gap / 2}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps and endcaps, 2 um clear of every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# power grid
source flow/pdn.tcl

# ties
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 2 $library/$tie
}
global_connect
source flow/guards.tcl
require_supplies

# record
set record [open $reports/floorplan.json w]
puts $record [format {{"cell_area_um2": %.3f, "macro_area_um2": %.3f, "die_width_um": %.3f, "die_height_um": %.3f, "core_width_um": %.3f, "core_height_um": %.3f, "utilization_pct": %.3f}} \
  $cell_area $macro_area $die_width $die_height $width $height $utilization_pct]
close $record

write_db $results/2_floorplan.odb
