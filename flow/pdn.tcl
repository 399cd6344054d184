# Power grid of farsund_sbm

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The rails are fed from narrow M5 straps every 10.8 um per net, as in the
# platform's own grid, and the M5 straps from an M8 and M9 mesh. Straps on
# M9 alone, 14 um apart with stacks down to the rails, left 41% of the rail
# nodes over the 2% drop limit, because a rail only met the grid where an M9
# strap crossed it (about 46 ohm a stack). M8 and M9 are 7.2 um apart per
# net, the generator's smallest pitch, and 2.0 um wide, the deck's widest,
# because both are thin (0.4 ohm a square).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.300

# Rail ends. Rows stop 2 um short of a macro, and the strap pitch puts a
# row's last strap anywhere up to 10.8 um before that end. In the sixth full
# pass the rows west of a tag macro ended 10.3 um beyond their last strap,
# and the rail between carried the current of its cells alone to the strap:
# every node over the 2% drop limit lay there. Each rail end, at a macro or at
# the core's edge, whose nearest strap is more than RAIL_FEED_UM away gets a
# strap pair of its own, 0.5 um inside the end, with the same stacks to the
# rails and to M8. A full-height strap pair is simpler than a short segment,
# and the grid cuts it where it crosses a macro's grid.
set rail_feed_um 2.5
proc rail_end_feeds {bound} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($um)}]
  set core_x1 [expr {[$core xMax] / double($um)}]
  # strap pairs of the line above: first strap centre, second 0.192 um on
  set pitch 10.8
  set first [expr {$core_x0 + 0.300}]
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($um)}]
    set x1 [expr {[$box xMax] / double($um)}]
    dict set ends [format "W %.3f" $x0] 1
    dict set ends [format "E %.3f" $x1] 1
  }
  set feeds {}
  foreach key [dict keys $ends] {
    lassign $key side x
    # the pair's outer edges, nearest strap pair inside the row
    if {$side eq "E"} {
      set k [expr {floor(($x - 0.06 - 0.192 - $first) / $pitch)}]
      set distance [expr {$x - ($first + $k * $pitch)}]
      set centre [expr {$x - 0.5 - 0.06 - 0.192}]
    } else {
      set k [expr {ceil(($x + 0.06 - $first) / $pitch)}]
      set distance [expr {$first + $k * $pitch + 0.192 - $x}]
      set centre [expr {$x + 0.5 + 0.06}]
    }
    if {$distance > $bound} {
      lappend feeds [format %.3f [expr {$centre - $core_x0}]]
      utl::info FLW 120 [format "rail end %s %.3f um: last strap %.2f um away, feed at %.3f um" \
        $side $x $distance $centre]
    }
  }
  return [lsort -real -unique $feeds]
}
foreach offset [rail_end_feeds $rail_feed_um] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $offset \
    -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays break V6 and V8 spacing, hence the wider cut pitch.
# Six rows of cuts keep the M6 pads of the M5 to M8 stacks 0.62 um tall,
# under the deck's maximum M6 width of 640 nm. Under the whole strap they
# were 1.54 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# The macro grids stop at M5, so the core's M8 and M9 run on over the
# macros. A macro grid that reached M9 cut the core's M8 out of the macro
# and its halo, and a regfile's current then ran tens of um along the single
# M9 strap of each net over it (84 mV of drop at its pins). Every M4 pin bar
# meets the M5 straps in a row of single cuts.
# The grid halo is 1 um, inside the 2 um placement halo, so the core's M5
# straps reach the rail on the halo's edge. At 2 um that rail got no stack,
# and the row above a staging macro dropped 29.7 mV at sign-off.
set ram_masters [lsearch -all -inline -not -exact $macro_masters fakeregfile_128x64]
define_pdn_grid -name rams -macro -cells $ram_masters -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 9.6 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 6

# The regfiles are 8.36 um wide and draw 7.5 mW each, so their straps are
# eight times as dense.
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 6

pdngen
