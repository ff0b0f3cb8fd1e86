set lane_period 8.316
source [file join [file dirname [info script]] vattern_lane_common.sdc]

# MODE
# Functional mode: no scan shift, and reset_sync drives the domain from its second stage.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
