# at most eight loads a net, the kit's fanout limit
set ::reset_fanout 8

# the load that each buffer drives with 0.22 ns of output slew at the slow corner, from the
# kit's Liberty tables, and the largest of them bounds every net of the tree
set ::reset_sizes {2 4 8 16}
set ::reset_load_ff [dict create 2 66 4 130 8 262 16 525]
set ::reset_budget_ff 525
set ::reset_wire_ff_um 0.2

proc lib_pin_ff {master pin} {
  set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
  if {$lib_pin eq ""} {
    utl::error FLW 975 "reset tree: no Liberty pin $master/$pin"
  }
  return [expr {1000.0 * [get_property $lib_pin capacitance]}]
}

set ::reset_input_ff [dict create]
foreach size $::reset_sizes {
  dict set ::reset_input_ff $size [lib_pin_ff sg13g2_buf_$size A]
}
