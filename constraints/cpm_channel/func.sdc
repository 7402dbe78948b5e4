set period 7.142
source constraints/cpm_channel/clocks.sdc

# functional mode, scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/cpm_channel/ports.sdc
