# signal wires off TopMetal2. Its straps are 10 um wide, and the kit's rule TM2.bR wants
# 5 um beside a line over 2.5 um wide along more than 50 um; the router, given the LEF's
# 2 um spacing, does not know it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]

proc nets_on_layer {block layer} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {[$decoder getLayer] eq $layer} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

set nets [nets_on_layer $block $top_layer]
puts "signal nets on TopMetal2: [llength $nets] ([join [lmap net $nets {$net getName}] {, }])"
set_routing_layers -signal Metal2-TopMetal1
if {[llength $nets]} {
  remove_fillers
  # the global route's guides of these nets go one layer down to Metal5, which runs the
  # same way and joins TopMetal1 where TopMetal2 did; the incremental global route leaves
  # unchanged nets' guides as they are
  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      if {$layer ne $top_layer && $via ne $top_layer} continue
      set box [$guide getBox]
      odb::dbGuide_destroy $guide
      if {$layer eq $top_layer} {
        set layer $metal5
      }
      if {$via eq $top_layer} {
        set via $metal5
      }
      odb::dbGuide_create $net $layer $via $box 0
    }
  }

  set arguments [list -output_drc $::env(REPORTS_DIR)/tm2_route_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

set left [nets_on_layer $block $top_layer]
if {[llength $left]} {
  utl::error FLW 952 "signal nets still on TopMetal2: [join [lmap net $left {$net getName}] {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
