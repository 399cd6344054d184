# Leaf balance, scan chains by clock leaf and repair at SS and FF, on the
# scheduled tree

source flow/corners.tcl
source flow/guards.tcl
source flow/skew_schedule.tcl
source flow/restitch.tcl
source flow/clock_cells.tcl
source flow/trunk_registers.tcl
read_db $results/4_2_schedule.odb
apply_stage_settings
set block [ord::get_db_block]
set root [$block findNet core_clk]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read with propagated clocks.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_2_schedule

# Leaves spanning 40 um or more reached 61 to 82 ps of clock slew at TT
# after routing in the fourth full pass, so they are split as well. In the
# fifth full pass a leaf of 40 flops over 32.4 um still reached 62.2 ps
# against 60: its BUFx12f put out 29.9 ps and the routed wire made the
# rest, so that even a BUFx24 SLVT driver would have left 57.6 ps (timed
# at TT on that pass's final database and parasitics). Leaves are therefore
# split from 30 um on, which halves the wire behind each driver.
for {set round 0} {$round < 3 && [split_long_leaves 30]} {incr round} {
  clear_row_ends
  detailed_placement
}
# Compact leaves whose wire would be too resistive on M2 and M3 are split
# too (flow/restitch.tcl, split_resistive_leaves): the seventh full pass
# missed clock-pin slew at TT on one such leaf.
for {set round 0} {$round < 3 && [split_resistive_leaves 36]} {incr round} {
  clear_row_ends
  detailed_placement
}
# A register that the tree builder left on a trunk net reached 71.5 ps of
# clock-pin slew at TT in the eighth full pass, against 60 ps, while every
# leaf pin stayed under 55 ps: such registers move to the nearest leaf of the
# same net (flow/trunk_registers.tcl) before the leaves are balanced.
utl::info FLW 139 "[registers_off_trunks] registers moved off trunk nets"
balance_leaves $root
balance_gated_leaves
clear_row_ends
detailed_placement
estimate_parasitics -placement
restitch_chains $reports/scan_chains_leaf.txt
remove_dead_buffers
rename_shared_names
estimate_parasitics -placement
report_stage 4_3_restitch
write_db $results/4_3_restitch.odb

# repair
# Setup keeps 10 ps in hand for routing. Hold gets 10 ps at both corners,
# which covers the flat-timing difference and the macros' typical views.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
# Legalization can push a clock cell back onto a rail end; one more round,
# and the count that is left goes to the log.
clear_row_ends
detailed_placement
clear_row_ends 0
check_placement -verbose
global_connect
require_supplies

# double-spacing rule on the tree above the leaves
# The kit's technology LEF makes M2 to M7 RECTONLY. Double-width wires meet
# single-width via landings in non-rectangular shapes, and the first detailed
# route of the double-width rule left 14,343 Rect Only markers on M5 that no
# pass removed. The rule therefore keeps the default width and doubles the
# spacing only.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {1.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_double -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_double]
set trunk 0
set pending [list $root [$block findNet cfg_clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set feeds_buffer 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![string match {BUF*} $master] && ![string match {ICG*} $master]} {
      continue
    }
    if {[string match {BUF*} $master]} {
      set feeds_buffer 1
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$feeds_buffer} {
    $net setNonDefaultRule $rule
    incr trunk
  }
}
utl::info FLW 62 "clock_double rule on $trunk trunk nets"

estimate_parasitics -placement
register_arrivals
report_stage 4_cts
write_db $results/4_cts.odb
