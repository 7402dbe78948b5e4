set period 7.142
source constraints/cpm_channel/clocks.sdc

# wake-up state that ends standby: rail on, clock running, reset held
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 1 [get_ports srst]

source constraints/cpm_channel/ports.sdc
