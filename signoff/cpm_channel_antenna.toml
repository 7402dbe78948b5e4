include = "signoff/cpm_channel.limits.toml"
design = "designs/cpm_channel.json"

# release 1.1: antenna diodes on release 1.0's routed database (variant eco), in variant antenna
[files]
synth = "build/cpm_channel/results/ihp-sg13g2/cpm_channel/base/1_2_yosys.v"
odb = "build/cpm_channel/results/ihp-sg13g2/cpm_channel/antenna/6_final.odb"
gds = "build/cpm_channel/results/ihp-sg13g2/cpm_channel/antenna/6_final.gds"

[frozen]
start = "build/cpm_channel/results/ihp-sg13g2/cpm_channel/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the antenna ECO adds diodes (cpm_antenna_eco_*) beside their gates and places the fill again, which none of the kept items counts as a change"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the playback SRAMs of the top, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan flops are swapped in at floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is added by the flow, after synthesis; shift is tested by the scan shift simulation"

[[mode]]
name = "func"
sdc = ["constraints/cpm_channel/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/cpm_channel/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpm_channel/shift.sdc"]

# partition port budgets: every pin is registered on both sides, so each side has 40% of
# the period; the static settings take the same budget
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# the peak workload: the channels playing, from the workload run's own window
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# the ECO's own targets against release 1.0 (31,221 placed cells, 31,438 routed nets, setup
# +0.061 ns, hold +0.041 ns): at most 100 diodes, no start cell moved, at most 1% of the nets
# rerouted, and timing within 20 ps
[[goal]]
figure = "diodes_added"
value = "placed_cells - 31221"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 314

[[goal]]
figure = "setup_slack_ns"
min = 0.041

[[goal]]
figure = "hold_slack_ns"
min = 0.021
