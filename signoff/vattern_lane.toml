include = "signoff/vattern_lane.limits.toml"
design = "designs/vattern_lane.json"

[files]
synth = "build/lane/results/ihp-sg13g2/vattern_lane/base/1_2_yosys.v"
odb = "build/lane/results/ihp-sg13g2/vattern_lane/base/6_final.odb"
gds = "build/lane/results/ihp-sg13g2/vattern_lane/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench runs the whole top around the lane, latency buffer included
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vattern_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vattern_lane_shift.sdc"]

# Lane budgets: every port is registered inside, and each side of a pin gets half a clk period
[[timing.port]]
name = "*"
input_ns = [0.0, 4.158]
output_ns = [0.0, 4.158]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan is inserted by the flow: compared in func, with the shift enable at 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops and chains are added after synthesis, at the floorplan and after global placement"
