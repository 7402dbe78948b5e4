# antenna diodes on the released routed database: a diode beside every gate whose ratio,
# with its macro's own metal counted, lies over the margin below the kit's bar. Only the
# diodes move in legalization, and only the nets that gain one are rerouted
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/scripts/antenna_gates.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::antenna_bar 200
set ::antenna_min_length [expr {40 * $dbu}]
set margin $::env(ANTENNA_ECO_RATIO)
set macro_metal [macro_pin_metal $::env(ADDITIONAL_LEFS)]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]

# the top keeps its rerouted signal nets off TopMetal2, whose wide straps the router's
# spacing rule does not cover
if {[info exists ::env(ANTENNA_ECO_LAYERS)]} {
  set_routing_layers -signal $::env(ANTENNA_ECO_LAYERS)
}

set arguments [list -output_drc $::env(REPORTS_DIR)/antenna_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}

proc report_gates {label gates} {
  puts "$label: [llength $gates] gates over $::env(ANTENNA_ECO_RATIO)"
  foreach gate [lsort -real -decreasing -index 1 $gates] {
    lassign $gate iterm ratio layer own
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts [format "  %-58s %-32s %6.1f at %-9s own %5.1f  (%.2f, %.2f)  net %s" \
      [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] $ratio $layer $own \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[$iterm getNet] getName]]
  }
}

# a round's rerouting can tip gates on other nets, so every round is checked again
set index 0
set placed {}
set protected {}
for {set round 1} {1} {incr round} {
  set gates [antenna_gates $block $margin $macro_metal]
  report_gates "round $round" $gates
  if {![llength $gates]} break
  if {$round > 5} {
    utl::error FLW 963 "[llength $gates] gates still over $margin after five rounds"
  }

  remove_fillers
  global_route -start_incremental

  # legalization moves only the new diodes
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # a rerouted net can tip its other macro pins, so each of them gets a diode too
  set pins {}
  foreach gate $gates {
    lassign $gate iterm
    lappend pins $iterm
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[dict exists $macro_metal [[[$other getInst] getMaster] getName]/[[$other getMTerm] getName]]} {
        lappend pins $other
      }
    }
  }

  # diodes are made in the order of their pins' names, so that a rebuild names and places
  # them alike (a handle's text is an address, and its order changes from run to run)
  set named {}
  foreach iterm $pins {
    dict set named [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
  }
  foreach name [lsort -ascii [dict keys $named]] {
    set iterm [dict get $named $name]
    if {[dict exists $protected $iterm]} {
      utl::error FLW 967 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is over the margin with a diode beside it"
    }
    dict set protected $iterm 1
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode cpm_antenna_eco_[incr index]]
    $inst setLocation [expr {([$pin xMin] + [$pin xMax] - $diode_width) / 2}] \
      [expr {([$pin yMin] + [$pin yMax] - $diode_height) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend placed [list $inst $iterm]
  }

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  global_route -end_incremental
  detailed_route {*}$arguments
  filler_placement $::env(FILL_CELLS)
  global_connect
}
# diode distance from its gate
set worst 0
foreach pair $placed {
  lassign $pair inst iterm
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) + \
    abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
  set worst [expr {max($worst, $distance)}]
}
puts "antenna diodes added: [llength $placed], farthest [expr {$worst / double($dbu)}] um from its gate"

# the kit's own rule as the router reads it, for the rerouted nets
if {[check_antennas]} {
  remove_fillers
  global_route -start_incremental
  global_route -end_incremental
  repair_antennas
  detailed_route {*}$arguments
  filler_placement $::env(FILL_CELLS)
  global_connect
}
if {[check_antennas]} {
  utl::error FLW 964 "check_antennas still finds violations"
}
check_placement

if {[info exists ::env(ANTENNA_ECO_LAYERS)]} {
  set tech [[ord::get_db] getTech]
  set highest [[$tech findLayer [lindex [split $::env(ANTENNA_ECO_LAYERS) -] 1]] getRoutingLevel]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        utl::error FLW 966 "[$net getName] is routed on [$layer getName]"
      }
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
