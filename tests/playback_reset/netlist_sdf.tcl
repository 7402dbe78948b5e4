# SDF of the routed top at one corner, from sign-off's extraction, clocks propagated, and
# the mean arrival of clk and clk_cfg at their registers, which the port constraints take
# as the host's clock (at_mean_arrival in the SDC)
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design cpm_top
read_spef $::env(SDF_SPEF)
set clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_sdf -divider / -digits 4 $::env(SDF_OUT)
set arrivals [open $::env(SDF_ARRIVALS) w]
foreach clock {clk clk_cfg} {
  set arrival [mean_clock_arrival $clock]
  puts "mean arrival of $clock: $arrival ns"
  puts $arrivals "$clock $arrival"
}
close $arrivals
