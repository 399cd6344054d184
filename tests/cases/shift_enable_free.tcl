# scan_en left free: SE is no longer a constant in shift
unset_case_analysis [get_ports scan_en]
