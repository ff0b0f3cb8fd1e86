include = "signoff/vattern_lane.limits.toml"
design = "designs/vattern_lane.json"

[files]
synth = "build/lane/results/ihp-sg13g2/vattern_lane/base/1_synth.v"
odb = "build/lane/results/ihp-sg13g2/vattern_lane/base/6_final.odb"
gds = "build/lane/results/ihp-sg13g2/vattern_lane/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
