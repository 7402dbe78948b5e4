# the chip's supply taps on TopMetal2: six VDD_MOD over the partitions, four VDD_AON over
# the column and six VSS, each moved onto the centre of the nearest strap of its net; prints
# the [power] sources of signoff/cpm_top.toml
read_db $::env(TAPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set south [expr {[$core yMin] / double($dbu)}]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

set partition_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpm_channel"} {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set column [expr {($partition_east + [$core xMax] / double($dbu)) / 2}]
set west [expr {$partition_east / 4}]
set east [expr {$partition_east * 3 / 4}]

# a tap over the partition column lies on a strap that crosses a partition from edge to
# edge: straps over the channels between them, or across a partition's edge, reach its pins
# through no via
proc over_partition {block box} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cpm_channel"} continue
    set outline [$inst getBBox]
    if {[$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
      return 1
    }
  }
  return 0
}

proc strap_centre {block net x y} {
  global partition_east
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} continue
      if {$x < $partition_east && ![over_partition $block $box]} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$best eq "" || abs($centre - $y) < abs($best - $y)} {
        set best $centre
      }
    }
  }
  if {$best eq ""} {
    error "no TopMetal2 strap of $net at x $x"
  }
  return $best
}

# VDD_MOD spread down the partition column, VSS one over each partition's centre and two
# on the column, VDD_AON on the column: a partition fed from the column alone dropped 1.33%
set partition_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cpm_channel"} continue
  set outline [$inst getBBox]
  lappend partition_centres [expr {([$outline yMin] + [$outline yMax]) / 2.0 / $dbu}]
}
set partition_centres [lsort -real $partition_centres]
if {[llength $partition_centres] != 4} {
  error "expected four partitions, found [llength $partition_centres]"
}

set taps {}
for {set index 0} {$index < 6} {incr index} {
  set y [expr {$south + ($index + 0.5) * $height / 6}]
  dict lappend taps VDD_MOD [list [expr {$index % 2 ? $east : $west}] $y]
}
foreach y $partition_centres {
  dict lappend taps VSS [list [expr {($west + $east) / 2}] $y]
}
for {set index 0} {$index < 2} {incr index} {
  dict lappend taps VSS [list $column [expr {$south + ($index + 0.5) * $height / 2}]]
}
for {set index 0} {$index < 4} {incr index} {
  dict lappend taps VDD_AON [list $column [expr {$south + ($index + 0.5) * $height / 4}]]
}

dict for {net points} $taps {
  set sources {}
  foreach point $points {
    lassign $point x y
    lappend sources [format {["TopMetal2", %.1f, %.2f]} $x [strap_centre $block $net $x $y]]
  }
  puts "sources.$net = \[[join $sources {, }]\]"
}
