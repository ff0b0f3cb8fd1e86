set lane_period 40.0
source [file join [file dirname [info script]] vattern_lane_common.sdc]

# MODE
# Scan shift: every flop takes SCD, and reset_sync passes rst_n straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
