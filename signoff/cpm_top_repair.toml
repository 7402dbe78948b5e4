include = "signoff/cpm_top.limits.toml"
design = "designs/cpm_top_repair.json"

# release 1.3: the top's repairs as a functional ECO on release 1.2's routed top (variant
# clock_eco), in variant repair, with the partition's antenna ECO of release 1.1.1
[vars]
channel_views = "build/cpm_channel/views_antenna"

[files]
synth = "build/cpm_top/results/ihp-sg13g2/cpm_top/repair/1_2_yosys.v"
odb = "build/cpm_top/results/ihp-sg13g2/cpm_top/repair/6_final.odb"
gds = "build/cpm_top/results/ihp-sg13g2/cpm_top/repair/6_final.gds"

[frozen]
start = "build/cpm_top/results/ihp-sg13g2/cpm_top/clock_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.3 repairs the power-good synchronizer, the power state's On command and the playback SRAMs' reset: its new cells, the power-good stages renamed as registers that reset high, the reset and phase buffers left without loads, and the diodes of rerouted nets, listed below by group; the fill is placed again, which none of the kept items counts"
# the list is written by scripts/frozen_except.py from the ECO's change list
except = [
  # removed: the power-good synchronizer's stages under their old names; they stay in place, renamed as registers that reset high
  "u_power/u_pgood_sync/stage1$_DFF_PN0_",
  "u_power/u_pgood_sync/stage2$_DFF_PN0_",
  # removed: reset tree buffers left without loads when the playback registers moved
  "cpm_reset_cfg_1_3",
  "cpm_reset_cfg_1_91",
  "cpm_reset_clk_1_136",
  "cpm_reset_clk_1_192",
  "cpm_reset_clk_1_3",
  "cpm_reset_clk_1_43",
  "cpm_reset_clk_1_79",
]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the hardened partition, from its own flow
[[macro]]
name = "cpm_channel"
lef = "$channel_views/cpm_channel.lef"
gds = "$channel_views/cpm_channel.gds"
lib = { slow = "$channel_views/cpm_channel_slow.lib", typical = "$channel_views/cpm_channel_typ.lib", fast = "$channel_views/cpm_channel_fast.lib" }
report = "build/signoff/cpm_channel_antenna/report.json"

# lockup latch where a scan chain of the top passes from clk to clk_cfg flops
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "scan lockup latches (sg13g2_dllrq_1) where a chain of the top passes from clk to clk_cfg flops"

# every access is a 32-bit word; the interface specification has the slave ignore address bits 1:0
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "word accesses only: address bits 1:0 are ignored"

# asynchronous inputs of the top
[[crossing]]
scheme = "synchroniser"
from = ["rail_mod_pgood"]
to = ["u_power.u_pgood_sync.stage1"]
reason = "power-good of the VDD_MOD supervisor, read through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock.u_clk_reset.stage1", "u_clock.u_clk_reset.stage2"]
modes = ["func", "standby"]
reason = "asynchronous reset, released through the clk reset synchronizer alone; the clk_cfg domain's reset is a clk register cleared by its output, and the playback reset two clk registers that sample it"

# scan flops are swapped in at floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is added by the flow, after synthesis; shift is tested by the scan shift simulation"

[[mode]]
name = "func"
sdc = ["constraints/cpm_top/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/cpm_top/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpm_top/shift.sdc"]

# the chip's supply taps on TopMetal2, printed by scripts/supply_taps.tcl from the floorplan
[power]
# the peak workload: all four channels playing, from the workload run's own window
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD_MOD = [["TopMetal2", 418.8, 223.78], ["TopMetal2", 1256.2, 763.78], ["TopMetal2", 418.8, 1183.78], ["TopMetal2", 1256.2, 1663.78], ["TopMetal2", 418.8, 2083.78], ["TopMetal2", 1256.2, 2563.78]]
sources.VSS = [["TopMetal2", 837.5, 383.78], ["TopMetal2", 837.5, 1043.78], ["TopMetal2", 837.5, 1763.78], ["TopMetal2", 837.5, 2483.78], ["TopMetal2", 1961.2, 683.78], ["TopMetal2", 1961.2, 2123.78]]
sources.VDD_AON = [["TopMetal2", 1961.2, 363.78], ["TopMetal2", 1961.2, 1083.78], ["TopMetal2", 1961.2, 1743.78], ["TopMetal2", 1961.2, 2463.78]]

# the ECO's own targets, set before it routed: setup keeps at least 0.1 ns of release 1.2's
# +0.163 ns (run 014), hold as release 1.2's target, no start cell moved, and at most three
# times the 193 nets that the ECO touches rerouted (release 1.2's router rewired 2.5 times
# its touched nets)
[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.009

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 579
