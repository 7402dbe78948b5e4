# Checks a level's database after global placement: constraints that match, every endpoint
# constrained, legal macros and connected supply pins. Run through the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/LEVEL/config.mk run \
#     RUN_SCRIPT=scripts/check_flow.tcl CHECK_LEVEL=LEVEL CHECK_MODE=MODE CHECK_ODB=placed.odb
# CHECK_SDC names other constraints than the mode's own.

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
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

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "flow check of $level in mode $mode: $::env(CHECK_ODB)"

# constraints: every object that the SDC names exists
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level/$mode.sdc"}]
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {(not found|no valid objects|matches no)} $messages]
report "$sdc objects" [expr {$unmatched == 0}] "$unmatched names that match nothing"

# every endpoint constrained
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $messages -> unconstrained
report "unconstrained endpoints" [expr {$unconstrained == 0}] "$unconstrained"

if {$mode ne "func"} {
  if {$failures} {
    exit 1
  }
  exit 0
}

# macros: placed and fixed, inside the core, on the manufacturing grid, clear of each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set another [$other getBBox]
    if {[$box xMin] < [$another xMax] && [$another xMin] < [$box xMax] && [$box yMin] < [$another yMax] && [$another yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  set place [format "legal at %.3f %.3f %s" [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
  report "macro [$inst getName]" [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems ", "] : $place}]
}

# supply pins: the flow's connection rules put each on a supply net, and the grid reaches every macro
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report "supply pins on supply nets" [expr {[llength $loose] == 0}] \
  "[llength $loose] loose[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  utl::teeStringBegin
  catch {check_power_grid -net [$net getName]}
  set messages [utl::teeStringEnd]

  # grid wires left apart; pins of cells that are not yet legalized onto the rails don't count
  set wires {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set wires [format "%.3f %.3f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] 1
      }
    }
  }
  set islands 0
  foreach {-> x y} [regexp -all -line -inline {Unconnected shape on net \S+ at \(([0-9.]+)um, ([0-9.]+)um\)} $messages] {
    if {[dict exists $wires [format "%.3f %.3f" $x $y]]} {
      incr islands
    }
  }
  set unreached {}
  foreach {-> name} [regexp -all -line -inline {Unconnected instance (\S+)/[^/ ]+ at} $messages] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend unreached $name
    }
  }
  report "grid [$net getName]" [expr {$islands == 0 && [llength $unreached] == 0}] \
    "$islands grid wires apart, [llength $unreached] macros not reached"
}

if {$failures} {
  puts "flow check of $level: $failures failed"
  exit 1
}
puts "flow check of $level: all passed"
