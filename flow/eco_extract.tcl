# Parasitics of a routed database for the stages that mend it
# Extraction drops the router's patches from the database in memory (the
# final stage writes its database before extracting for that reason), so
# the schedule and timing ECOs read their database afresh in a session of
# their own and only this SPEF comes from here.

source flow/corners.tcl
read_db $results/$::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(EXTRACT_SPEF)
