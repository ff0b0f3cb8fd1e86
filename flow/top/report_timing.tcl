set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# SLOW CORNER ONLY
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $::env(TOP_LANE_VIEWS)/vattern_lane_slow.lib
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] .. common extract_corners.tcl]
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS BY KIND
# Paths are grouped by what they start and end on, so a long path in the RTL
# can be told from one through a lane view or an SRAM.
set lanes [get_cells -filter "ref_name == vattern_lane" *]
set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" -hierarchical *]
puts "\nInto the lanes"
report_checks -path_delay max -to [get_pins -of_objects $lanes -filter "direction == input"] \
    -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "\nOut of the lanes"
report_checks -path_delay max -from $lanes -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "\nFrom the latency SRAMs"
report_checks -path_delay max -from $srams -group_path_count 3 -digits 3
puts "\nInto the latency SRAMs"
report_checks -path_delay max -to [get_pins -of_objects $srams -filter "direction == input"] \
    -group_path_count 3 -digits 3
puts "\nWorst paths overall"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end
