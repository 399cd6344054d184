# Global route and repair on routed parasitics

source flow/corners.tcl
source flow/guards.tcl
source flow/views.tcl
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
# scan flop's SI path is timed in the functional clocks, which sign-off's
# functional mode also checks (second full pass: -13.4 ps at SS on one SI
# pin).
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage 5_1_grt

# Then the shift view (flow/views.tcl): scan_clk through both root
# muxes, every output budgeted from its mean arrival, as sign-off's shift
# mode has it. The register port outputs and scan_out[0] leave from the
# clk_cfg tree, about 260 ps earlier than the mean, and missed shift hold
# by up to 80.8 ps in the second full pass. On that pass's global-route
# database the view read -89.7 ps on scan_out[0] and 35 endpoints under 0,
# and 115 buffers mended them in two minutes. The view stays on to the end
# of the stage, so the functional report above comes first; the routing
# stage reads the functional constraints again.
# The scan inputs get 10 ps more here. Routing took 10.6 ps of shift hold
# at FF from scan_in[13] in the fifth full pass (+9.7 ps here, -0.9 ps at
# sign-off), and once its two buffers are RVT the ECO stage has nothing
# left to slow on such a path.
unset_case_analysis [get_ports scan_en]
read_shift_view 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

check_placement -verbose
global_connect
require_supplies
estimate_parasitics -global_routing
report_stage 5_1_grt_shift
write_db $results/5_1_grt.odb
