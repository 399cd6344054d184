# Scan shift mode of farsund_sbm (ps, fF)

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clock
# scan_clk drives both trees through the root muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode select
# Both root muxes pass scan_clk, and the asynchronous clears are held off.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes SI, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port budgets
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# scan data
set_input_delay {*}$tester -max 3000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 3000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# functional ports
# Every flop takes SI here, but one of the D pin checks of SDFH has no
# condition on SE, so the functional ports get the tester budget as well
# and leave no endpoint unconstrained. The resets reach only the cleared
# synchronizer flops, whose clear scan_mode holds off.
set functional_inputs [get_ports -filter "direction == input" {seg_* axi_* cfg_*}]
set functional_outputs [get_ports -filter "direction == output" {seg_* axi_* cfg_*}]
set_input_delay {*}$tester -max 3000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs
set_output_delay {*}$tester -max 3000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs

# register port crossings
# In shift mode scan_clk drives both trees, so the crossings between the
# clk_cfg and clk_core registers become paths of one clock, with the two
# trees' latencies apart. Their D pins only matter in functional mode: with
# SE at 1 every scan flop loads SI, and the SDFH hold check on D, which has
# no SE condition, is the only check left on them. The hold check is taken
# off exactly those D pins. scripts/shift_exception.tcl proves on the final
# database that each pin below belongs to a scan flop whose SE is 1 in this
# mode and whose next state then follows SI and never D (make check-shift).
set shift_crossing_launch [get_cells {u_cfg_port.held_req* u_cfg_port.held_write* u_cfg_port.held_addr*
  u_cfg_port.held_wdata* u_regs.ack$* u_regs.ack_rdata*}]
set shift_crossing_d_pins {}
foreach pin [get_fanout -flat -endpoints_only -from [get_pins -of_objects $shift_crossing_launch -filter "direction == output"]] {
  if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "D"} {
    lappend shift_crossing_d_pins $pin
  }
}
set_false_path -hold -from $shift_crossing_launch -to $shift_crossing_d_pins
