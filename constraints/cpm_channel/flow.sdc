set period 7.142
source constraints/cpm_channel/clocks.sdc

# scan_en stays free so that the flow repairs the shift paths too; every clock gate stays gated
set_case_analysis 0 [get_ports scan_mode]

source constraints/cpm_channel/ports.sdc
