source $::env(TOP_FUNC_SDC)

# The flow leaves scan_en free so that the stitched shift paths are timed and
# get their hold repair along with the functional ones.
unset_case_analysis [get_ports scan_en]
