# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics drops the detailed router's patches from the wires in
# memory. Routed once more in the same session, 42 nets of run top-route-4
# were refused (DRT-1010), and the database written after it broke the
# minimum-area rule 9,849 times at sign-off. The routed ECO therefore reads
# parasitics that this script extracts from the routed database, here.
#
# Environment: EXTRACT_DB, EXTRACT_SPEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Liberty only sets the command units that the RC figures need.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(EXTRACT_DB)
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. common extract_corners.tcl]
restore_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
