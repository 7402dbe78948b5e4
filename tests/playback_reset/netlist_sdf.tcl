# SDF of the routed top at one corner, from sign-off's extraction, clocks propagated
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
