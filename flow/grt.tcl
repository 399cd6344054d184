# Global route and repair on routed parasitics

source flow/corners.tcl
source flow/guards.tcl
read_db $results/4_cts.odb
apply_stage_settings
set ::clock_tree_built 1
read_constraints

# layer adjustments
# M2 takes most of the pin access, so it keeps half its tracks in reserve
# for the detailed router. M6 is left whole, because it is the only
# horizontal signal layer over the macros and carries the read data of each
# mirrored pair across its neighbour.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1

# Five congestion iterations: when they leave overflow, the router drops
# the double-spacing rule on the clock nets that cause it (GRT-0273) and
# starts again, and that cleared all overflow in a scratch run, where one
# window clock net lost its rule. With the default fifty, the stage spent
# more than 17 minutes in its tenth iteration and did not finish
# (runs/global_route.rst). No pin_access here: the detailed router computes
# pin access itself.
global_route -congestion_iterations 5 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_route_estimate

# repair
# Moved and added cells are routed again incrementally after each pass.
# Case analysis holds scan_mode, so repair would leave its nets alone, and
# in the first full pass the root mux select and scan clock inputs ended at
# up to 584 ps of slew. The case is lifted for repair_design alone. The
# margins cover the slew that detailed routing added over global routing
# in that pass (405 against 288 ps on the worst data pin).
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold buffers are capped at 5% of the instances here. The clock stage
# already spent its share, and more buffers only crowd the rows. A margin of
# 20 ps put 34,574 endpoints, mostly scan inputs, under it and stopped at
# the cap (RSZ-0060), so the margin stays at 10 ps.
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

# Scan shift hold
# The functional constraints hold scan_en at 0, so the paths into SI pins
# are never timed above, and in the first full pass four of them missed
# hold in shift mode by up to 17.8 ps at SS. With the case lifted, every
# scan flop's SI path is timed in the functional clocks. Downstream of the
# root muxes these are the trees that scan_clk drives in shift mode, and
# every chain stays on one root, so the checks are those of shift mode.
# In shift mode the tester's budget on every port counts from the mean
# arrival of scan_clk at the registers, which the clk_core tree dominates.
# The register port outputs and scan_out[0] leave from the clk_cfg tree,
# so they also get that reference here: their shift hold missed by up to
# 163 ps in the first full pass. The added delays are for this pass only,
# since the next stage reads the functional constraints again.
unset_case_analysis [get_ports scan_en]
set shift_reference [at_mean_arrival clk_core]
set shift_outputs [concat [get_ports -filter "direction == output" cfg_*] [get_ports {scan_out[0]}]]
set_output_delay {*}$shift_reference -min 0 -add_delay $shift_outputs
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
report_stage 5_1_shift_hold
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

check_placement -verbose
global_connect
require_supplies
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $results/5_1_grt.odb
