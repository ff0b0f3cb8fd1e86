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
