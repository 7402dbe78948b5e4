# the floorplan's tie repair runs before remove_buffers, which then merges ties behind the
# removed buffers: one tie cell drove the BIST mask pins of all four playback SRAMs
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# a buffer at every output port; the scan chains reach their scan_out gates after the
# flow's port buffering
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 941 "output port [$term getName] has no driver"
  }
  if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
  set name [string map {[ _ ] {}} [$term getName]]
  set inner [odb::dbNet_create $block ${name}_unbuffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  set pin [$term getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
puts "output ports buffered: $buffered"

# every port buffer at its pin: global placement leaves a buffer anywhere on the line between
# port and logic, and one such buffer drove 767 um of wire to cfg_irq, 301 fF against its 300
proc port_buffer {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set moved 0
set longest 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND CLOCK}} continue
  set buffer [port_buffer $term]
  if {$buffer eq ""} continue
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$buffer getLocation] old_x old_y
  set longest [expr {max($longest, abs($x - $old_x) + abs($y - $old_y))}]
  $buffer setLocation $x $y
  incr moved
}
puts [format "port buffers moved to their pins: %d, the farthest from %.1f um" $moved \
  [expr {$longest / double([$block getDbUnitsPerMicron])}]]
