# stitch the scan flops into the partition's chains in placement order: bands of rows
# from south to north, run east and west in turn, cut into chains of equal length
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {20 * $dbu}]
set chains 4

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

proc output_net {block inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop [lrange $flops $first $last] {
    set inst [lindex $flop 2]
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $net
    set net [output_net $block $inst]
  }

  # the port was tied low in the RTL: drop the tie cell with its net
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  puts "scan chain $chain: [expr {$last - $first + 1}] flops"
}
