# Timing views that the repair stages add to the functional constraints

# Scenes of the functional constraints, as the stages judge them
proc all_timing_scenes {} {
  return {slow fast}
}

# Parasitics extracted from routed wires, at both corners
proc read_routed_spef {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# Shift view on top of the functional constraints
# Sign-off times shift mode with scan_clk driving both trees through the
# root muxes, every port budgeted from the mean arrival of scan_clk at the
# registers, and the crossings' D pins without hold check (constraints/
# shift.sdc). A second SDC mode can't be read beside the functional one
# here: the port-budget helper refuses a second input delay with a
# reference pin on a port, whatever the mode. This view adds scan_clk to
# the functional session instead, with the root muxes on it, for the hold
# repair of shift paths. In the second full pass the outputs' shift hold
# was repaired against clk_core, whose functional constraints put the
# clk_cfg registers behind a hold false path and an unrelated period, and
# scan_out[0] missed hold by 80.8 ps at sign-off.
# scan_en stays free: an ICG with SE held at 1 passes no edge in OpenSTA.
# The view can't be taken off again, so it comes last in a stage.
proc read_shift_view {{scan_in_margin 0}} {
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set_clock_uncertainty -setup 32 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  # The functional clocks are stopped at the muxes; paths between them and
  # scan_clk exist only through the functional port budgets.
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_cfg}]
  set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks scan_clk]
  set tester [at_mean_arrival scan_clk]
  set_output_delay {*}$tester -min 0 -add_delay \
    [get_ports -filter "direction == output" {seg_* axi_* cfg_* scan_out*}]
  # Inputs get their shift budgets too. Without them the scan_in[10] link
  # missed shift hold by 18.4 ps at SS in the third full pass, because its
  # only cell was the port buffer. They go beside the functional budgets
  # (-add_delay), which the port-budget helper allows.
  set_input_delay {*}$tester -min 0 -add_delay \
    [get_ports -filter "direction == input" {seg_* axi_* cfg_*}]
  set_input_delay {*}$tester -min [expr {-$scan_in_margin}] -add_delay [get_ports scan_in*]
  # The same exception as in constraints/shift.sdc, found the same way.
  set launch [get_cells {u_cfg_port.held_req* u_cfg_port.held_write* u_cfg_port.held_addr*
    u_cfg_port.held_wdata* u_regs.ack$* u_regs.ack_rdata*}]
  set d_pins {}
  foreach pin [get_fanout -flat -endpoints_only -from [get_pins -of_objects $launch -filter "direction == output"]] {
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "D"} {
      lappend d_pins $pin
    }
  }
  set_false_path -hold -from $launch -to $d_pins
  utl::info FLW 63 "shift view: scan_clk from [get_full_name [lindex $tester end]], [llength $d_pins] crossing D pins without hold check"
}
