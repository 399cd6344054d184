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
# already spent its share, and more buffers only crowd the rows. The margin
# is 20 ps, because detailed routing took up to 23 ps of hold slack from
# global routing in the first full pass.
repair_timing -hold -hold_margin 20 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

check_placement -verbose
global_connect
require_supplies
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $results/5_1_grt.odb
