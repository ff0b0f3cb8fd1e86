set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corner $::env(VIEW_CORNER)

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own, as the lane's views are,
# because with several corners loaded the fast view takes the slow delays.
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $corner_libs $corner] cells sram_corner
define_corners $corner
read_liberty -corner $corner $platform/lib/$cells.lib
read_liberty -corner $corner $sram_views/${sram}_$sram_corner.lib
read_liberty -corner $corner $::env(LANE_VIEWS)/vattern_lane_$corner.lib
read_db $::env(TOP_ODB)

# TIMING CONTEXT
# No driver, derate or uncertainty, because the chip applies its own to the
# block's arcs. test_mode is held low for the functional reset arcs, and
# scan_en stays free to keep the scan pins' arcs.
create_clock -name clk -period 8.316 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

# The corner's copy of the sign-off parasitics (corner_rc.tcl)
source [file join [file dirname [info script]] .. common extract_corners.tcl]
read_spef [corner_spef $::env(TOP_SPEF) $corner]
report_parasitic_annotation

# VIEWS
write_timing_model -library_name vattern_top_$corner -cell_name vattern_top \
    $::env(VIEW_DIR)/vattern_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vattern_top.lef
}
