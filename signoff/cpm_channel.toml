include = "signoff/cpm_channel.limits.toml"
design = "designs/cpm_channel.json"

[files]
synth = "build/cpm_channel/results/1_synth.v"
odb = "build/cpm_channel/results/6_final.odb"
gds = "build/cpm_channel/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
