set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival clk_cfg]

# control port
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$outside_cfg -max $cfg_input $cfg_inputs
set_input_delay {*}$outside_cfg -min 0.0 $cfg_inputs
set_output_delay {*}$outside_cfg -max $cfg_output $cfg_outputs
set_output_delay {*}$outside_cfg -min 0.0 $cfg_outputs

# sample outputs
set dac_outputs [get_ports dac_*]
set_output_delay {*}$outside -max $dac_output $dac_outputs
set_output_delay {*}$outside -min 0.0 $dac_outputs

# trigger and other ports on clk
set clk_inputs [get_ports {trig_in scan_en scan_mode scan_in[*]}]
set clk_outputs [get_ports {clk_cfg_phase rail_mod_en scan_out[*]}]
set_input_delay {*}$outside -max $clk_input $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max $clk_output $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# rst_n is asserted asynchronously and released through a synchronizer in each clock,
# and rail_mod_pgood is read only through its two-flop synchronizer: both are bounded
# to one clk period rather than timed against a clock edge
set asynchronous [get_ports {rst_n rail_mod_pgood}]
set_input_delay -clock clk 0.0 $asynchronous
set_max_delay $period -ignore_clock_latency -from $asynchronous

# the same two inputs have no clock to hold against
set_false_path -hold -from $asynchronous
