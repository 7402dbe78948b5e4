# keep the cell area at floorplan, which the floorplan check holds to the utilization target
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
  odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
} else {
  $property setValue $cell_area
}
puts "cell area at floorplan: [format %.0f $cell_area] um2"
