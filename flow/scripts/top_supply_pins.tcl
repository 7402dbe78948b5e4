# VDD_MOD comes from the board's load switch: its TopMetal2 straps are the block's pins
set block [ord::get_db_block]
set net [$block findNet VDD_MOD]
set term [$block findBTerm VDD_MOD]
if {$term eq "NULL"} {
  set term [odb::dbBTerm_create $net VDD_MOD]
}
$term setSigType POWER
$term setIoType INOUT
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}
