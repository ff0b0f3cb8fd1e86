# Setup repair on the global placement; the detailed placement that follows legalizes it.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Buffers added since the grid was built get their supplies here.
global_connect
