include = "signoff/cpm_top.limits.toml"
design = "design.json"

[files]
synth = "build/cpm_top/results/1_synth.v"
odb = "build/cpm_top/results/6_final.odb"
gds = "build/cpm_top/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
