include = "signoff/vattern_top.limits.toml"
design = "designs/vattern_top.json"
patience = 4

[files]
synth = "build/top/results/ihp-sg13g2/vattern_top/base/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/vattern_top/base/6_final.odb"
gds = "build/top/results/ihp-sg13g2/vattern_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The routed lane's views; an early run on the placed top takes those of the placed lane (-D lane_views=...)
[vars]
lane_views = "build/top/lane_views_6_final"

[[macro]]
name = "vattern_lane"
lef = "${lane_views}/vattern_lane.lef"
gds = "build/lane/results/ihp-sg13g2/vattern_lane/base/6_final.gds"
lib = { slow = "${lane_views}/vattern_lane_slow.lib", fast = "${lane_views}/vattern_lane_fast.lib", typical = "${lane_views}/vattern_lane_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vattern_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vattern_top_shift.sdc"]

# Scan ports have no budget in the specification: they get those of the functional pins on their edges
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.3]

# In shift the other ports keep the functional output budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
