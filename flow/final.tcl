# Fill, final database and parasitics

source flow/corners.tcl
source flow/guards.tcl
source flow/rvt.tcl
read_db $results/5_3_eco.odb
read_rvt_abstracts
apply_stage_settings
set ::clock_tree_built 1
read_constraints

# fill
# Decaps carry M1 shapes of their own and would meet the routed M1, so the
# rows are filled with plain fillers after routing. A gap next to an SLVT
# or RVT cell takes a filler of its flavour, so all three are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
require_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_stage 6_final
