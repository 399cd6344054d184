# Parasitics of the routed database for the timing ECO
# Extraction drops the router's patches from the database in memory (the
# final stage writes its database before extracting for that reason), so
# the ECO reads the routed database afresh in a session of its own and only
# this SPEF comes from here.

source flow/corners.tcl
read_db $results/5_2_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_eco_routed.spef
