# a scan flop whose next state keeps following D with SE at 1
set next_state_edit {SDFHx1_ASAP7_75t_L "(!D * !SE) + (!D * SE)"}
