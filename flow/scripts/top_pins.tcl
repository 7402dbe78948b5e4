set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_east [expr {[$die xMax] / double($dbu)}]

# clock at the southwest corner, where the trunk starts along the south channel
set_io_pin_constraint -pin_names clk -region bottom:0-[expr {$::env(CPM_MARGIN_X) + 40}]

# control, reset, trigger, rail and scan pins along the south edge of the logic column
set partition [$block findInst u_chan0]
set column_west [expr {[[$partition getBBox] xMax] / double($dbu) + $::env(CPM_PARTITION_CHANNEL)}]
set south_pins [lmap port [get_ports {cfg_* rst_n trig_in rail_* scan_* clk_cfg_phase}] {get_name $port}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$column_west-$die_east

# samples of channel c on the east edge, level with partition c
foreach index {0 1 2 3} {
  set box [[$block findInst u_chan$index] getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  set lanes [expr {[llength [get_ports dac_marker*]] / 4}]
  set pins [list dac_valid\[$index\]]
  for {set bit [expr {$index * $lanes * 14}]} {$bit < ($index + 1) * $lanes * 14} {incr bit} {
    lappend pins dac_i\[$bit\] dac_q\[$bit\]
  }
  for {set bit [expr {$index * $lanes}]} {$bit < ($index + 1) * $lanes} {incr bit} {
    lappend pins dac_marker\[$bit\]
  }
  set_io_pin_constraint -pin_names $pins -region right:$low-$high
}
