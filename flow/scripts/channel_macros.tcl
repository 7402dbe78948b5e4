set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set halo $::env(CPM_SRAM_HALO)

# lane SRAMs by master, each lane's number taken from the instance name
set lanes {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} continue
  if {![regexp {(?:u_sram|g_lane\\?\[)([0-9]+)} [$inst getName] -> lane]} {
    utl::error FLW 901 "no lane number in the SRAM name [$inst getName]"
  }
  dict set lanes $lane $inst
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3}} {
  utl::error FLW 902 "lane SRAMs found: [dict keys $lanes]"
}

# lanes 0 and 1 along the north edge, 2 and 3 along the south edge; the SRAM pins lie on
# the bottom edge of the LEF, so R0 faces them south and MX faces them north, into the logic band
dict for {lane inst} $lanes {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$left + ($lane % 2) * ($width + 2 * $halo)}]
  if {$lane < 2} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MX
  }
}
