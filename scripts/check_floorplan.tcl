# Holds a placed database and the flow's settings to the floorplan targets of its level.
# Run through the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/LEVEL/config.mk run \
#     RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_LEVEL=LEVEL CHECK_ODB=placed.odb

set targets {
  cpm_channel {utilization 53.0 tolerance 1.0 halo 10 top_layer TopMetal1}
  cpm_top {halo 20 top_layer TopMetal2 aspect_ratio 1.3 channel 40}
}
set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  puts "FAIL level: no floorplan targets for '$level'"
  exit 1
}
set target [dict get $targets $level]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {item ok figure} {
  global failures
  if {$ok} {
    puts [format "PASS %-28s %s" $item $figure]
  } else {
    puts [format "FAIL %-28s %s" $item $figure]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc grown {box distance} {
  global dbu
  set grow [expr {round($distance * $dbu)}]
  return [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# area of the union of rectangles, by coordinate compression
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      foreach box $boxes {
        if {[overlaps $cell $box]} {
          set area [expr {$area + double([lindex $cell 2] - [lindex $cell 0]) * ([lindex $cell 3] - [lindex $cell 1])}]
          break
        }
      }
    }
  }
  return $area
}

proc clipped {box limit} {
  lassign $box x0 y0 x1 y1
  return [list [expr {max($x0, [$limit xMin])}] [expr {max($y0, [$limit yMin])}] \
    [expr {min($x1, [$limit xMax])}] [expr {min($y1, [$limit yMax])}]]
}

# the side of the die that a pin lies on
proc pin_side {term} {
  global die
  set sides {}
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box xMax] >= [$die xMax]} {
      lappend sides east
    } elseif {[$box xMin] <= [$die xMin]} {
      lappend sides west
    } elseif {[$box yMax] >= [$die yMax]} {
      lappend sides north
    } elseif {[$box yMin] <= [$die yMin]} {
      lappend sides south
    } else {
      lappend sides inside
    }
  }
  return [lsort -unique $sides]
}

proc pin_center_y {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc signal_terms {pattern} {
  global block
  set terms {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$term getName]]} {
      lappend terms $term
    }
  }
  return $terms
}

# which way a macro's signal pins face: the side of its centre on which its clock pin lies
proc pins_facing {inst} {
  set center [$inst getBBox]
  set cx [expr {([$center xMin] + [$center xMax]) / 2.0}]
  set cy [expr {([$center yMin] + [$center yMax]) / 2.0}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK clk}} continue
    set box [$iterm getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $cx}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $cy}]
    if {abs($dx) * [$center getDY] > abs($dy) * [$center getDX]} {
      return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
  }
  return none
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
puts "floorplan check of $level: [llength $macros] macros, [llength $cells] cells in $::env(CHECK_ODB)"

# halos: no row and no cell within the keep-out around each macro
set halo [dict get $target halo]
report "flow halo setting" [expr {$::env(CPM_SRAM_HALO) == $halo}] "$::env(CPM_SRAM_HALO) um (target $halo um)"
set keepouts {}
foreach inst $macros {
  lappend keepouts [grown [$inst getBBox] $halo]
}
set crowded 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $cell_box $keepout]} {
      incr crowded
      break
    }
  }
}
report "cells in macro halos" [expr {$crowded == 0}] "$crowded cells within $halo um of a macro"
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
      incr rows_inside
      break
    }
  }
}
report "rows in macro halos" [expr {$rows_inside == 0}] "$rows_inside rows"

# routing layers
set top_layer [dict get $target top_layer]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
report "flow top routing layer" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "$::env(MAX_ROUTING_LAYER) (target $top_layer)"
set high_pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$term getName]
      }
    }
  }
}
report "pins up to $top_layer" [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above it"
set supply_layers {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
report "supply pins on $top_layer" [expr {$supply_layers eq $top_layer}] "on [join $supply_layers {, }]"

if {$level eq "cpm_channel"} {
  # utilization: cell area at floorplan over the core less the SRAMs and their halos
  set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
  if {$property eq "NULL"} {
    report "utilization" 0 "no cell area recorded at floorplan"
  } else {
    set blocked {}
    foreach keepout $keepouts {
      lappend blocked [clipped $keepout $core]
    }
    set free [expr {([$core dx] * double([$core dy]) - [union_area $blocked]) / ($dbu * $dbu)}]
    set utilization [expr {100.0 * [$property getValue] / $free}]
    set goal [dict get $target utilization]
    set tolerance [dict get $target tolerance]
    report "flow utilization setting" [expr {$::env(CPM_UTILIZATION) == $goal}] "$::env(CPM_UTILIZATION)% (target $goal%)"
    report "utilization at floorplan" [expr {abs($utilization - $goal) <= $tolerance}] \
      [format "%.1f%% of %.0f um2 (target %.0f%% +- %.0f)" $utilization $free $goal $tolerance]
  }
  report "size" 1 [format "%.0f x %.0f um" [microns [$die dx]] [microns [$die dy]]]

  # SRAMs: two in the north row in R0, two in the south row in MX, pins facing the band
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set band_bottom [microns [$die yMin]]
  set band_top [microns [$die yMax]]
  foreach inst $macros {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle}]
    set expected [expr {$north ? "R0" : "MX"}]
    set facing [expr {$north ? "south" : "north"}]
    set orient [$inst getOrient]
    set pins [pins_facing $inst]
    report "orientation [$inst getName]" [expr {$orient eq $expected && $pins eq $facing}] \
      "$orient, pins facing $pins (target $expected, facing $facing)"
    if {$north} {
      set band_top [expr {min($band_top, [microns [$box yMin]] - $halo)}]
    } else {
      set band_bottom [expr {max($band_bottom, [microns [$box yMax]] + $halo)}]
    }
  }
  report "SRAM count" [expr {[llength $macros] == 4}] "[llength $macros] lane SRAMs"

  # every signal pin on the east edge, within the logic band
  set misplaced {}
  foreach term [signal_terms *] {
    set y [pin_center_y $term]
    if {[pin_side $term] ne "east" || $y < $band_bottom || $y > $band_top} {
      lappend misplaced [$term getName]
    }
  }
  report "signal pins east, in band" [expr {[llength $misplaced] == 0}] \
    [format "%d misplaced of %d (band %.0f to %.0f um)%s" [llength $misplaced] [llength [signal_terms *]] \
      $band_bottom $band_top [expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]]
}

if {$level eq "cpm_top"} {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr {$height / $width}]
  set limit [dict get $target aspect_ratio]
  report "aspect ratio" [expr {$ratio <= $limit}] [format "%.2f for %.0f x %.0f um (limit %.2f)" $ratio $width $height $limit]

  # partitions stacked in a column on the west, u_chan0 at the south, channels between them
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cpm_channel"} {
      lappend partitions [list [[$inst getBBox] yMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  report "partition count" [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
  set names [lmap inst $partitions {$inst getName}]
  report "partition order" [expr {$names eq {u_chan0 u_chan1 u_chan2 u_chan3}}] "south to north: $names"
  set lefts [lsort -unique [lmap inst $partitions {[$inst getBBox] xMin}]]
  set west_edge [expr {[llength $lefts] == 1 && [microns [expr {[lindex $lefts 0] - [$die xMin]}]] < 0.25 * $width}]
  report "partition column west" $west_edge "left edges at [lmap x $lefts {microns $x}] um"
  set channel [dict get $target channel]
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set below [[lindex $partitions $index-1] getBBox]
    set above [[lindex $partitions $index] getBBox]
    set gap [microns [expr {[$above yMin] - [$below yMax]}]]
    report "channel [lindex $names $index-1]-[lindex $names $index]" [expr {$gap > 0 && $gap <= $channel}] \
      [format "%.1f um (limit %.0f um)" $gap $channel]
  }
  foreach inst $macros {
    set facing [pins_facing $inst]
    set expected [expr {[[$inst getMaster] getName] eq "cpm_channel" ? "east" : "south"}]
    report "orientation [$inst getName]" [expr {[$inst getOrient] eq "R0" && $facing eq $expected}] \
      "[$inst getOrient], pins facing $facing (target R0, facing $expected)"
  }

  # pins: clock at the southwest corner, control and test pins south, samples east by channel
  set clock [lindex [signal_terms clk] 0]
  set box [[lindex [$clock getBPins] 0] getBBox]
  set corner [expr {[pin_side $clock] eq "south" && [microns [expr {[$box xMin] - [$die xMin]}]] < 100}]
  report "clk at southwest corner" $corner [format "%s edge, %.0f um from the west" [pin_side $clock] \
    [microns [expr {[$box xMin] - [$die xMin]}]]]
  set misplaced {}
  set south_count 0
  foreach pattern {cfg_* rst_n trig_in rail_* scan_* clk_cfg_phase} {
    foreach term [signal_terms $pattern] {
      incr south_count
      if {[pin_side $term] ne "south"} {
        lappend misplaced [$term getName]
      }
    }
  }
  report "south pins" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced of $south_count"
  set lanes [expr {[llength [signal_terms dac_marker*]] / 4}]
  set misplaced {}
  set east_count 0
  foreach term [signal_terms dac_*] {
    incr east_count
    regexp {\[([0-9]+)\]} [$term getName] -> bit
    switch -glob [$term getName] {
      dac_valid* {set index $bit}
      dac_marker* {set index [expr {$bit / $lanes}]}
      default {set index [expr {$bit / ($lanes * 14)}]}
    }
    set box [[lindex $partitions $index] getBBox]
    set y [pin_center_y $term]
    if {[pin_side $term] ne "east" || $y < [microns [$box yMin]] || $y > [microns [$box yMax]]} {
      lappend misplaced [$term getName]
    }
  }
  report "dac pins east by channel" [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] misplaced of $east_count[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
}

if {$failures} {
  puts "floorplan check of $level: $failures failed"
  exit 1
}
puts "floorplan check of $level: all passed"
