set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(CPM_SRAM_HALO)

# logic band: between the south SRAM row and the north one, halos included
set band_bottom 0
set band_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle [expr {$band_top / 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$center < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $halo)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $halo)}]
  }
}

set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend pins [$term getName]
}
set_io_pin_constraint -pin_names $pins -region right:$band_bottom-$band_top
