set block [ord::get_db_block]

# leaf nets of the register tree, with their sink count and centre
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      incr sinks
      incr x $inst_x
      incr y $inst_y
    }
    if {$sinks} {
      lappend leaves [list $net [expr {[llength [$net getITerms]] - 1}] [expr {$x / $sinks}] [expr {$y / $sinks}]]
    }
  }
  return $leaves
}

# each SRAM joins the nearest leaf that has room for its two clock pins under the fanout limit
# of 8, so that it is clocked with the registers at its pins
set sram_leaves {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  if {![dict exists $sram_leaves [$inst getName]]} {
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves [$block findNet $root]] {
      lassign $leaf net loads x y
      set taken [llength [lsearch -all -exact [dict values $sram_leaves] $net]]
      if {$loads + 2 * ($taken + 1) > 8} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no clock leaf with room for [$inst getName]"
    }
    dict set sram_leaves [$inst getName] $best
    puts "[$inst getName] clocked from [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its pin"
  }
  $iterm connect [dict get $sram_leaves [$inst getName]]
}

# the tree builder balances the free-running registers against those behind the clock gate
# coarsely: delay the free-running tree by whole buffers until the two medians meet
source /opt/signoff/sdc.tcl
proc tree_medians {} {
  set arrivals {}
  dict for {clock sinks} [::clock_arrival::latencies] {
    dict for {pin corners} $sinks {
      set net [get_full_name [get_nets -of_objects $pin]]
      foreach tree {clk_regs clk_lane} {
        if {[string match *$tree $net]} {
          dict lappend arrivals $tree [dict get $corners slow]
        }
      }
    }
  }
  set medians {}
  foreach tree {clk_regs clk_lane} {
    set values [lsort -real [dict get $arrivals $tree]]
    lappend medians [lindex $values [expr {[llength $values] / 2}]]
  }
  return $medians
}

set free_root [$block findNet clk_regs]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
for {set step 0} {1} {incr step} {
  estimate_parasitics -placement
  lassign [tree_medians] free gated
  puts [format "clock tree medians: free-running %.3f ns, gated %.3f ns" [expr {$free * 1e9}] [expr {$gated * 1e9}]]
  if {$gated - $free < 0.06e-9 || $step == 4} break

  set loads {}
  foreach iterm [$free_root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set delay [odb::dbInst_create $block $buffer "clkbuf_regs_delay_$step"]
  set net [odb::dbNet_create $block "clk_regs_delay_$step"]
  $net setSigType CLOCK
  $delay setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm A] connect $free_root
  [$delay findITerm X] connect $net
  set free_root $net
}

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(CPM_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
report_stage 4_cts
