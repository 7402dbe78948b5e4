create_clock -name clk -period $period [get_ports clk]

# clk_cfg is clk through its clock gate, so both share the clk port as their root
create_generated_clock -name clk_cfg -source [get_ports clk] {*}$cfg_division [get_pins u_clock/u_cfg_gate/u_icg/GCLK]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
