source $::env(PROJECT_DIR)/flow/scripts/scan_flops.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set halo $::env(CPM_SRAM_HALO)

# cell area at floorplan: without the synthesis buffers, which the floorplan removes, and
# with a tie cell for every tied pin, as the floorplan gives them
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    set copies [expr {max(1, [llength [[[$inst findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet] getITerms]] - 1)}]
  }
  set cell_area [expr {$cell_area + $copies * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# two SRAM rows of two, flush with the west, north and south core edges; the logic band
# between them is sized so that the cells fill the target share of the free core area
set site [[ord::get_db] findMaster sg13g2_inv_1]
set site_width 0.48
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {floor(($::env(CPM_DIE_WIDTH) - 2 * $margin_x) / $site_width) * $site_width}]
set sram_rows_area [expr {2 * (2 * $sram_width + 3 * $halo) * ($sram_height + $halo)}]
set core_height [expr {($cell_area / ($::env(CPM_UTILIZATION) / 100.0) + $sram_rows_area) / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::env(CPM_DIE_WIDTH) $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "channel floorplan: cell area [format %.0f $cell_area] um2, die $::env(DIE_AREA)"
