# partitions on VDD_MOD, top cells and playback SRAMs on VDD_AON, one VSS
add_global_connection -net VDD_MOD -inst_pattern {^u_chan[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_MOD

# TopMetal1 straps of VDD_AON and VSS over the column, and TopMetal2 straps of all three
# nets across the die; the partitions' TopMetal1 pins take VDD_MOD and VSS from above.
# A partition's current spreads from its one or two taps along the strap that carries
# them, so VSS and VDD_MOD straps are 10 um wide: at 5 um the drop to a partition with one
# tap was 0.93% at the peak workload. VDD_AON serves only the column and stays at 5 um
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 8.0 -pitch 60.0 -offset 20.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -nets VSS
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 40.0 -nets VDD_MOD
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 60.0 -nets VDD_AON
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# a VDD_MOD spine on TopMetal1 in the channel east of the partitions joins their straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpm_channel"} {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set spine [expr {$partition_east + 8.0 - [[$block getCoreArea] xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 1000.0 -offset $spine -number_of_straps 1 -nets VDD_MOD

define_pdn_grid -name partition -macro -cells cpm_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# the SRAMs' supply pins run upright on Metal4: Metal5 straps cross them and reach TopMetal1
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE \
  -halo $::env(CPM_SRAM_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
