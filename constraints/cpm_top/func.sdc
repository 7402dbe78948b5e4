set period 7.142
set cfg_division {-edges {1 2 5}}
source constraints/cpm_top/clocks.sdc

# functional mode, scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set cfg_input 6.4
set cfg_output 6.4
set dac_output 2.9
set clk_input 3.2
set clk_output 2.9
source constraints/cpm_top/ports.sdc
