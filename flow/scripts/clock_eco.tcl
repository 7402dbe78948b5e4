# release 1.2 on release 1.1.1's routed top: the clk_cfg domain's reset from the clk
# synchronizer, the clock gate's enable on a net of its own, and planned trees for both
# synchronized resets. Only new cells move, and only the nets they touch are rerouted
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/scripts/reset_tree.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::reset_dbu $dbu
set_routing_layers -signal Metal2-TopMetal1

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "clock ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "clock ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc count_masters {insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  return [lsort -stride 2 -index 0 $counts]
}

set clk_stage1 [find_inst {u_clock/u_clk_reset/stage1$_DFF_PN0_}]
set clk_stage2 [find_inst {u_clock/u_clk_reset/stage2$_DFF_PN0_}]
set cfg_stage1 [find_inst {u_clock/u_cfg_reset/stage1$_DFF_PN0_}]
set cfg_stage2 [find_inst {u_clock/u_cfg_reset/stage2$_DFF_PN0_}]
set phase [find_inst {u_clock/phase$_DFF_PN0_}]
set gate [find_inst u_clock/u_cfg_gate/u_icg]

# the resets' sources: each synchronizer's scan-bypass mux ends in one NAND gate
set clk_reset_net [pin_net $phase RESET_B]
while {[string match sg13g2_buf_* [[[[$clk_reset_net getFirstOutput] getInst] getMaster] getName]]} {
  set clk_reset_net [pin_net [[$clk_reset_net getFirstOutput] getInst] A]
}
set cfg_reset_net ""
foreach iterm [[pin_net $cfg_stage2 Q] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    set cfg_mux_input $iterm
  }
}
set cfg_mux [[[[$cfg_mux_input getInst] findITerm Y] getNet] getITerms]
foreach iterm $cfg_mux {
  if {[$iterm isInputSignal]} {
    set cfg_reset_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$cfg_reset_net eq ""} {
  utl::error FLW 972 "clock ECO: the clk_cfg reset's mux was not found"
}
puts "clk reset source: [[[$clk_reset_net getFirstOutput] getInst] getName] [$clk_reset_net getName]"
puts "clk_cfg reset source: [[[$cfg_reset_net getFirstOutput] getInst] getName] [$cfg_reset_net getName]"

# trees as the flow built them
foreach {label net} [list rst_clk_n $clk_reset_net rst_cfg_n $cfg_reset_net] {
  lassign [reset_tree_loads $net] loads buffers
  puts "$label before: [llength $loads] loads, [llength $buffers] buffers ([count_masters $buffers])"
}

remove_fillers
global_route -start_incremental

# every placed cell is held, so that legalization moves only the new ones
set locked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    dict set locked [$inst getName] 1
  }
}
proc hold_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_held {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $::locked [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
hold_placed

# nets whose pins change are rerouted; a removed cell's nets are recorded before it goes
set touched [dict create]
set changes [open $::env(REPORTS_DIR)/clock_eco_changes.txt w]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}
proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# the change list that the frozen check's exceptions are written from
proc record {action inst group} {
  puts $::changes "$action [$inst getName] [[$inst getMaster] getName] $group"
}

proc remove_inst {inst group} {
  touch_inst $inst
  record removed $inst $group
  odb::dbInst_destroy $inst
}

# a flop's place on its scan chain: the next flop's scan input or the lockup latch that
# follows it
proc scan_successors {flop} {
  set found {}
  foreach iterm [[pin_net $flop Q] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup* [[$iterm getInst] getName]])} {
      lappend found $iterm
    }
  }
  return $found
}

# a removed flop's chain input goes on to the pins that its output fed as scan data
proc splice_out {flop} {
  set chain_in [pin_net $flop SCD]
  foreach iterm [scan_successors $flop] {
    touch [$iterm getNet]
    reset_connect $iterm $chain_in
    touch $chain_in
    record changed [$iterm getInst] scan
    puts "scan chain: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now follows [[[$chain_in getFirstOutput] getInst] getName]"
  }
}

# the clock net's source through buffers: the clk port, or a clock gate
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
      return [$inst getName]
    }
    set net [[lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}}] ""] 0] getNet]
  }
  return ""
}

# clk_cfg domain's reset: the synchronizer's two flops leave their chain, and cfg_release
# takes the place of its second stage as the mux's input
set cfg_tie [pin_net $cfg_stage1 D]
splice_out $cfg_stage2
splice_out $cfg_stage1
foreach flop [list $cfg_stage1 $cfg_stage2] {
  remove_inst $flop clk_cfg_reset
}
record changed [$cfg_mux_input getInst] clk_cfg_reset
lassign [iterm_point $cfg_mux_input] mux_x mux_y

# clk leaf nearest the mux with room under the fanout limit of eight
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set flops [lsearch -all -inline -glob [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : ""}}] *_DFF*]
  if {[llength $flops] != [llength [$net getITerms]] - 1 || [clock_source $net] ne "clk"} continue
  foreach name $flops {
    set flop [$block findInst $name]
    if {![llength [scan_successors $flop]]} continue
    lassign [iterm_point [$flop findITerm CLK]] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  utl::error FLW 973 "clock ECO: no clk leaf with room for cfg_release"
}
set leaf [pin_net $best CLK]

set release [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] {u_clock/cfg_release$_DFF_PN0_}]
set release_net [odb::dbNet_create $block u_clock/cfg_release]
lassign [$best getLocation] best_x best_y
$release setLocation $best_x $best_y
$release setPlacementStatus PLACED
record added $release clk_cfg_reset
reset_connect [$release findITerm CLK] $leaf
reset_connect [$release findITerm D] $cfg_tie
reset_connect [$release findITerm SCE] [pin_net $best SCE]
reset_connect [$release findITerm Q] $release_net
reset_connect [$release findITerm RESET_B] $clk_reset_net
reset_connect $cfg_mux_input $release_net
puts "cfg_release clocked from [$leaf getName], beside [$best getName], [expr {$best_distance / double($dbu)}] um from the mux"

# on the scan chain, cfg_release follows a flop of the same leaf
set best_q [pin_net $best Q]
foreach iterm [scan_successors $best] {
  reset_connect $iterm $release_net
  record changed [$iterm getInst] scan
  puts "scan chain: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now follows cfg_release"
}
reset_connect [$release findITerm SCD] $best_q
foreach net [list $leaf $best_q $release_net $cfg_tie] {
  touch $net
}

# the gate's enable: its own NAND beside the launching registers and a buffer for the wire
set enable_old [pin_net $gate GATE]
touch $enable_old
set phase_inverse [pin_net $phase D]
set enable_gate [odb::dbInst_create $block [$db findMaster sg13g2_nand2_2] cpm_clock_eco_enable]
set enable_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] cpm_clock_eco_enable_drive]
set enable_local [odb::dbNet_create $block cpm_clock_eco_enable_local]
set enable_net [odb::dbNet_create $block cpm_clock_eco_enable]
reset_connect [$enable_gate findITerm A] $phase_inverse
reset_connect [$enable_gate findITerm B] $clk_reset_net
reset_connect [$enable_gate findITerm Y] $enable_local
reset_connect [$enable_buffer findITerm A] $enable_local
reset_connect [$enable_buffer findITerm X] $enable_net
reset_connect [$gate findITerm GATE] $enable_net
record changed $gate enable
lassign [$phase getLocation] phase_x phase_y
lassign [$clk_stage2 getLocation] stage2_x stage2_y
$enable_gate setLocation [expr {($phase_x + $stage2_x) / 2}] [expr {($phase_y + $stage2_y) / 2}]
$enable_buffer setLocation [expr {($phase_x + $stage2_x) / 2}] [expr {($phase_y + $stage2_y) / 2}]
foreach inst [list $enable_gate $enable_buffer] {
  $inst setPlacementStatus PLACED
  record added $inst enable
}
touch $phase_inverse
touch $clk_reset_net
touch $enable_local
touch $enable_net

# buffers left without loads on the old enable's branch
set net $enable_old
while {1} {
  set inputs [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
  set driver [$net getFirstOutput]
  if {[llength $inputs] || $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
  set inst [$driver getInst]
  set input [pin_net $inst A]
  puts "removed [$inst getName], which drove only the gate's enable"
  remove_inst $inst enable
  odb::dbNet_destroy $net
  set net $input
}

# reset trees: the flow's buffers go, and each tree is planned again from its loads
source $::env(PROJECT_DIR)/flow/scripts/reset_tree_sizes.tcl
foreach {label net prefix} [list rst_clk_n $clk_reset_net cpm_reset_clk rst_cfg_n $cfg_reset_net cpm_reset_cfg] {
  lassign [reset_tree_loads $net] loads buffers
  foreach inst $buffers {
    remove_inst $inst $label
  }
  # Only reset pins hang from the tree. Logic inputs, the NAND gates of clk_cfg_phase and of
  # the gate's enable, stay on the source net, since their paths are timed in one clk period.
  set pins {}
  foreach iterm $loads {
    touch [$iterm getNet]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend pins $iterm
    } elseif {[$iterm getNet] ne $net} {
      reset_connect $iterm $net
      puts "$label: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on the source net"
    }
  }
  set loads $pins
  set built [reset_tree_build $block $net $loads $prefix]
  puts "$label after: [llength $loads] loads, [llength $built] buffers"
  puts [format "  %5s %-28s %12s %10s" level buffers "load, fF" "loads each"]
  foreach level [lsort -integer -unique [lmap row $built {lindex $row 1}]] {
    set rows [lsearch -all -inline -index 1 -integer $built $level]
    set sizes [count_masters [lmap row $rows {$block findInst [lindex $row 0]}]]
    set loads_each [lmap row $rows {lindex $row 4}]
    set load_ff [lmap row $rows {lindex $row 3}]
    puts [format "  %5d %-28s %5d to %4d %4d to %3d" $level [string map {sg13g2_ ""} $sizes] \
      [tcl::mathfunc::min {*}$load_ff] [tcl::mathfunc::max {*}$load_ff] \
      [tcl::mathfunc::min {*}$loads_each] [tcl::mathfunc::max {*}$loads_each]]
  }
  foreach row $built {
    record added [$block findInst [lindex $row 0]] $label
    touch [$block findNet [lindex $row 0]]
  }
  touch $net
}

# legalization of the new cells alone
detailed_placement
release_held
check_placement

# touched nets only; those left without pins go
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  incr rerouted
}
puts "nets rerouted: $rerouted"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/clock_eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments

# a diode beside every gate of a rerouted net over the margin of release 1.1.1's antenna ECO,
# with the macros' own pin metal counted
source $::env(PROJECT_DIR)/flow/scripts/antenna_gates.tcl
set ::antenna_bar 200
set ::antenna_min_length [expr {40 * $dbu}]
set macro_metal [macro_pin_metal $::env(ADDITIONAL_LEFS)]
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set gates [lsort -index 0 [lmap gate [antenna_gates $block $::env(ANTENNA_ECO_RATIO) $macro_metal] {
    list [[[lindex $gate 0] getInst] getName]/[[[lindex $gate 0] getMTerm] getName] {*}$gate
  }]]
  puts "antenna round $round: [llength $gates] gates over $::env(ANTENNA_ECO_RATIO)"
  if {![llength $gates]} break
  remove_fillers
  global_route -start_incremental
  hold_placed
  foreach gate $gates {
    lassign $gate name iterm ratio layer
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode cpm_clock_eco_diode_[incr diodes]]
    $inst setLocation [expr {([$pin xMin] + [$pin xMax] - [$diode getWidth]) / 2}] \
      [expr {([$pin yMin] + [$pin yMax] - [$diode getHeight]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    record added $inst antenna
    puts [format "  %-50s %6.1f at %s, diode %s" $name $ratio $layer [$inst getName]]
  }
  detailed_placement
  release_held
  check_placement
  global_route -end_incremental
  detailed_route {*}$arguments
}
if {[llength $gates]} {
  utl::error FLW 977 "clock ECO: [llength $gates] gates still over the antenna margin"
}
if {[check_antennas]} {
  utl::error FLW 974 "clock ECO: check_antennas finds violations"
}
close $changes

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
