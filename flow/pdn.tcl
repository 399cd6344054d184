# Power grid of farsund_sbm

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# M8 runs along the rails, so every rail is fed by via stacks where an M9
# strap crosses it. M9 straps of each net are 14 um apart, and the offset puts
# one of each net over the regfiles on the west edge. An M8 strap over the
# rows would cut the stacks of every rail beneath it, so M8 is kept to the
# macros.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 14.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}

# Default via arrays break V6 and V8 spacing, hence the wider cut pitch.
# Two cuts per layer keep each stack's pads 0.14 um wide. Full-width stacks
# left a 1.5 um pad on M3 at every rail under each strap, which cut the
# vertical M3 tracks under a quarter of the die and left 9,889 signal-to-
# supply shorts on M3 after two detailed routing passes. V5 is a single cut
# in either case, so the stack resistance rises from about 20 to 46 ohm.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# macros
# Their M4 pins take stacks from M9 on both sides of every M8 strap. The
# stacks are two cuts wide as in the core: at the full 1.6 um strap width
# their pads on M5 and M7 broke the deck's maximum width of 480 and 640 nm
# (M7.W.2, 87 markers in the sampled windows of the first full pass).
define_pdn_grid -name macros -macro -cells $macro_masters -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 2.0 -pitch 14.0 -offset 4.0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
