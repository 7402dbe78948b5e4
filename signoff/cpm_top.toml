include = "signoff/cpm_top.limits.toml"
design = "design.json"

[files]
synth = "build/cpm_top/results/ihp-sg13g2/cpm_top/base/1_2_yosys.v"
odb = "build/cpm_top/results/ihp-sg13g2/cpm_top/base/6_final.odb"
gds = "build/cpm_top/results/ihp-sg13g2/cpm_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cpm_top/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/cpm_top/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpm_top/shift.sdc"]
