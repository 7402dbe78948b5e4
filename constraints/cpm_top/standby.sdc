set period 7.142
set cfg_division {-edges {1 2 5}}
source constraints/cpm_top/clocks.sdc

# functional mode, scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# outputs of the registers that drive the given pins
proc control_outputs {pins} {
  set outputs {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {![get_property $start is_port]} {
      lappend outputs {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "direction == output"]
    }
  }
  return $outputs
}

# VDD_MOD off: the register behind the clamps' pass inputs holds them closed
set_case_analysis 0 [control_outputs [get_pins u_slice*/u_out/u_clamp/*/B]]

# VDD_MOD off: the register behind the partition clock gates' enables holds them off
set_case_analysis 0 [control_outputs [get_pins u_clock/u_chan_gate*/u_icg/GATE]]

set cfg_input 6.4
set cfg_output 6.4
set dac_output 2.9
set clk_input 3.2
set clk_output 2.9
source constraints/cpm_top/ports.sdc
