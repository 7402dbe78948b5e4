include = "signoff/cpm_top.limits.toml"
design = "design.json"

[vars]
channel_views = "build/cpm_channel/results/ihp-sg13g2/cpm_channel/base"

[files]
synth = "build/cpm_top/results/ihp-sg13g2/cpm_top/base/1_2_yosys.v"
odb = "build/cpm_top/results/ihp-sg13g2/cpm_top/base/6_final.odb"
gds = "build/cpm_top/results/ihp-sg13g2/cpm_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the hardened partition, from its own flow
[[macro]]
name = "cpm_channel"
lef = "$channel_views/cpm_channel.lef"
gds = "$channel_views/6_final.gds"
lib = { slow = "$channel_views/cpm_channel_slow.lib", typical = "$channel_views/cpm_channel_typ.lib", fast = "$channel_views/cpm_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cpm_top/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/cpm_top/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpm_top/shift.sdc"]
