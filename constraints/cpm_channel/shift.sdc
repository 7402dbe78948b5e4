set period 40.0
source constraints/cpm_channel/clocks.sdc

# scan shift, clock gates held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/cpm_channel/ports.sdc
