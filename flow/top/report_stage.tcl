set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(TOP_LANE_VIEWS)

# BOTH CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $views/vattern_lane_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/vattern_lane_fast.lib
read_db $::env(TOP_DB)

set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] .. common extract_corners.tcl]

# Placement parasitics up to the tree, the guides after global route, and
# extraction once the nets are routed.
set stage [file rootname [file tail $::env(TOP_DB)]]
if {[string match {[34]_*} $stage]} {
    estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    extract_every_corner $platform/rcx_patterns.rules [file rootname $::env(TOP_DB)]_extracted.spef
}

# SUMMARY
foreach corner {slow fast} {
    puts [format "%-5s setup %7.3f tns %8.3f  hold %7.3f tns %8.3f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "Cells: [llength [get_cells *]]"

# CLOCK ARRIVAL AT MACROS
# A lane's registers are clocked its view's insertion after its pin, and the
# SRAMs ahead of their registers.
report_clock_latency -clocks clk -scenes slow -digits 3
report_clock_latency -clocks clk -scenes fast -digits 3
set lanes [get_cells -filter "ref_name == vattern_lane" *]
set srams [get_cells -hierarchical -filter "ref_name == $sram" *]
foreach pin [get_pins -of_objects [concat $lanes $srams] -filter "name == clk || name == A_CLK"] {
    puts [format "%-50s %7.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# WORST PATHS
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -scenes slow -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3
report_checks -scenes slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
report_checks -scenes fast -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
