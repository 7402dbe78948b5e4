set period 40.0
set cfg_division {-divide_by 1}
source constraints/cpm_top/clocks.sdc

# scan shift: every clock gate held open, so clk_cfg follows clk
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# tester budgets
set cfg_input 10.0
set cfg_output 10.0
set dac_output 10.0
set clk_input 10.0
set clk_output 10.0
source constraints/cpm_top/ports.sdc
