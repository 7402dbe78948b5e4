# the top's repairs on release 1.2's routed top: the power-good synchronizer resets high, a
# channel reset never starts an On, and the registers that drive the playback SRAMs take a
# reset that acts on clk edges, with a copy of clk_cfg_phase that rst_n does not force. Only
# new cells move, and only the nets they touch are rerouted
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/scripts/reset_tree.tcl
source $::env(PROJECT_DIR)/flow/scripts/reset_tree_sizes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::reset_dbu $dbu
set_routing_layers -signal Metal2-TopMetal1

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "repair ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "repair ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# source of a net through buffers
proc buffer_source {net} {
  while {[set inst [driver_inst $net]] ne "" && [is_buffer $inst]} {
    set net [pin_net $inst A]
  }
  return $net
}

# registers by name without the synthesis suffix or the escapes of bus bits
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm RESET_B] ne "NULL"} {
    dict lappend registers [string map {\\ ""} [lindex [split [$inst getName] \$] 0]] $inst
  }
}
proc find_register {name} {
  set base [string map {\\ ""} [lindex [split $name \$] 0]]
  if {![dict exists $::registers $base]} {
    utl::error FLW 982 "repair ECO: no register $base"
  }
  set found [dict get $::registers $base]
  if {[llength $found] != 1} {
    utl::error FLW 983 "repair ECO: [llength $found] registers named $base"
  }
  return [lindex $found 0]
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

# nets whose pins change are rerouted
set touched [dict create]
set changes [open $::env(REPORTS_DIR)/repair_eco_changes.txt w]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}
proc record {action inst group} {
  puts $::changes "$action [$inst getName] [[$inst getMaster] getName] $group"
}
proc move_pin {iterm net} {
  touch [$iterm getNet]
  reset_connect $iterm $net
  touch $net
}

proc add_cell {master name beside group} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [$beside getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  record added $inst $group
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# buffers that drive nothing once their loads have moved, up to the first that still does
proc prune_buffers {net group} {
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
    set inst [driver_inst $net]
    if {[llength $loads] || [llength [$net getBTerms]] || $inst eq "" || ![is_buffer $inst]} {
      return
    }
    set input [pin_net $inst A]
    touch $input
    record removed $inst $group
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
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

# the clock net's source through buffers: the clk port, or a clock gate
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver_inst $net]
    if {$inst eq ""} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [pin_net $inst A]
  }
  return ""
}

# power-good synchronizer: both stages hold the inverse, so that reset reads high
set pgood_stage1 [find_register u_power/u_pgood_sync/stage1]
set pgood_stage2 [find_register u_power/u_pgood_sync/stage2]
set pgood_pin [pin_net $pgood_stage1 D]
set pgood_low [add_net u_power/u_pgood_sync/pgood_low]
set pgood_invert_in [add_cell sg13g2_inv_1 u_power/u_pgood_sync/repair_in $pgood_stage1 pgood]
move_pin [$pgood_invert_in findITerm A] $pgood_pin
move_pin [$pgood_invert_in findITerm Y] $pgood_low
move_pin [$pgood_stage1 findITerm D] $pgood_low

set pgood_stored [pin_net $pgood_stage2 Q]
set pgood_sync [add_net u_power/pgood_sync_repair]
set pgood_invert_out [add_cell sg13g2_inv_2 u_power/u_pgood_sync/repair_out $pgood_stage2 pgood]
set scan_next [scan_successors $pgood_stage2]
foreach iterm [$pgood_stored getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $scan_next $iterm] < 0} {
    move_pin $iterm $pgood_sync
  }
}
move_pin [$pgood_invert_out findITerm A] $pgood_stored
move_pin [$pgood_invert_out findITerm Y] $pgood_sync
foreach stage [list $pgood_stage1 $pgood_stage2] {
  set old [$stage getName]
  record removed $stage pgood
  if {![$stage rename [string map {_DFF_PN0_ _DFF_PN1_} $old]]} {
    utl::error FLW 992 "repair ECO: $old was not renamed"
  }
  record added $stage pgood
  puts "renamed $old to [$stage getName]"
}

# On command: the power state sees power_command only when no channel reset comes with it
set command_register [find_register u_global/power_command]
set command_net [pin_net $command_register Q]
set scan_next [scan_successors $command_register]
set command_loads {}
foreach iterm [$command_net getITerms] {
  if {![$iterm isInputSignal] || [lsearch -exact $scan_next $iterm] >= 0} continue
  if {![string match u_power/* [[$iterm getInst] getName]]} {
    utl::error FLW 984 "repair ECO: power_command also feeds [[$iterm getInst] getName]"
  }
  lappend command_loads $iterm
}
set reset_net [pin_net [find_register u_global/chan_reset_command] Q]
set request_net [pin_net [find_register u_global/power_request] Q]
set both [add_net u_power/reset_with_on_n]
set command_gated [add_net u_power/power_command_gated]
set both_gate [add_cell sg13g2_nand2_1 u_power/repair_reset_with_on $command_register command]
set command_gate [add_cell sg13g2_and2_1 u_power/repair_command $command_register command]
move_pin [$both_gate findITerm A] $reset_net
move_pin [$both_gate findITerm B] $request_net
move_pin [$both_gate findITerm Y] $both
move_pin [$command_gate findITerm A] $command_net
move_pin [$command_gate findITerm B] $both
move_pin [$command_gate findITerm X] $command_gated
foreach iterm $command_loads {
  move_pin $iterm $command_gated
}
puts "power_command: [llength $command_loads] loads in the power state move behind [$command_gate getName]"

# playback reset: two stages of rst_clk_n with no clear, the scan bypass, and a copy of phase
set phase [find_register u_clock/phase]
set cfg_release [find_register u_clock/cfg_release]
set clk_reset_net [buffer_source [pin_net $phase RESET_B]]
set cfg_bypass ""
foreach iterm [[pin_net $cfg_release Q] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    set cfg_bypass [$iterm getInst]
  }
}
if {$cfg_bypass eq "" || [[$cfg_bypass getMaster] getName] ni {sg13g2_nand2_1 sg13g2_nand2_2}} {
  utl::error FLW 985 "repair ECO: rst_cfg_n's bypass gate was not found"
}
foreach iterm [$cfg_bypass getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne [pin_net $cfg_release Q]} {
    set scan_mode_low [$iterm getNet]
  }
}
set cfg_bypass_out [pin_net $cfg_bypass Y]
foreach iterm [$cfg_bypass_out getITerms] {
  if {[$iterm isInputSignal]} {
    set cfg_root_gate [$iterm getInst]
  }
}
foreach iterm [$cfg_root_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $cfg_bypass_out} {
    set scan_reset [$iterm getNet]
  }
}
puts "rst_clk_n source [$clk_reset_net getName], scan bypass inputs [$scan_mode_low getName] and [$scan_reset getName]"

# clk leaf nearest the phase register with room for three flops under the fanout limit of eight
lassign [$phase getLocation] phase_x phase_y
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 6} continue
  set inst [driver_inst $net]
  if {$inst eq "" || ![is_buffer $inst]} continue
  set flops [lsearch -all -inline -glob [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : ""}}] *_DFF*]
  if {[llength $flops] != [llength [$net getITerms]] - 1 || [clock_source $net] ne "clk"} continue
  foreach name $flops {
    set flop [$block findInst $name]
    if {![llength [scan_successors $flop]]} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $phase_x) + abs($y - $phase_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  utl::error FLW 986 "repair ECO: no clk leaf with room for the playback reset"
}
set leaf [pin_net $best CLK]
set scan_enable [pin_net $best SCE]
puts "playback reset clocked from [$leaf getName], beside [$best getName], [expr {$best_distance / double($dbu)}] um from phase"

set tie [add_cell sg13g2_tiehi u_clock/repair_tie $best playback]
set tie_net [add_net u_clock/playback_tie]
move_pin [$tie findITerm L_HI] $tie_net
set stage1 [add_cell sg13g2_sdfrbpq_1 {u_clock/playback_stage1$_DFF_P_} $best playback]
set stage2 [add_cell sg13g2_sdfrbpq_1 {u_clock/playback_stage2$_DFF_P_} $best playback]
set toggle [add_cell sg13g2_sdfrbpq_1 {u_clock/playback_toggle$_DFF_PN0_} $best playback]
set toggle_invert [add_cell sg13g2_inv_1 u_clock/repair_toggle $best playback]
set stage1_net [add_net u_clock/playback_stage1]
set stage2_net [add_net u_clock/playback_stage2]
set phase_net [add_net playback_phase]
set toggle_next [add_net u_clock/playback_toggle_next]
set bypass_net [add_net u_clock/playback_bypass_n]
set playback_root [add_net rst_playback_n]
set bypass [add_cell sg13g2_nand2_2 u_clock/repair_playback_bypass $best playback]
set root_gate [add_cell sg13g2_nand2_2 u_clock/repair_playback_reset $best playback]

foreach flop [list $stage1 $stage2 $toggle] {
  move_pin [$flop findITerm CLK] $leaf
  move_pin [$flop findITerm SCE] $scan_enable
}
move_pin [$stage1 findITerm D] $clk_reset_net
move_pin [$stage1 findITerm Q] $stage1_net
move_pin [$stage1 findITerm RESET_B] $tie_net
move_pin [$stage2 findITerm D] $stage1_net
move_pin [$stage2 findITerm Q] $stage2_net
move_pin [$stage2 findITerm RESET_B] $tie_net
move_pin [$bypass findITerm A] $scan_mode_low
move_pin [$bypass findITerm B] $stage2_net
move_pin [$bypass findITerm Y] $bypass_net
move_pin [$root_gate findITerm A] $bypass_net
move_pin [$root_gate findITerm B] $scan_reset
move_pin [$root_gate findITerm Y] $playback_root
move_pin [$toggle findITerm Q] $phase_net
move_pin [$toggle_invert findITerm A] $phase_net
move_pin [$toggle_invert findITerm Y] $toggle_next
move_pin [$toggle findITerm D] $toggle_next

# on the scan chain, the three flops follow a flop of the same leaf
set best_q [pin_net $best Q]
foreach iterm [scan_successors $best] {
  move_pin $iterm $phase_net
  record changed [$iterm getInst] scan
  puts "scan chain: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now follows playback_toggle"
}
move_pin [$stage1 findITerm SCD] $best_q
move_pin [$stage2 findITerm SCD] $stage1_net
move_pin [$toggle findITerm SCD] $stage2_net

# the sequencers' phase loads move to the copy, on a planned tree
set cfg_phase_net [buffer_source [[$block findBTerm clk_cfg_phase] getNet]]
lassign [reset_tree_loads $cfg_phase_net] phase_loads phase_buffers
set moved {}
foreach iterm $phase_loads {
  if {[string match u_slice?/u_seq/* [[$iterm getInst] getName]]} {
    lappend moved $iterm
  }
}
if {![llength $moved]} {
  utl::error FLW 987 "repair ECO: no sequencer load on [$cfg_phase_net getName]"
}
set old_nets [lsort -unique [lmap iterm $moved {$iterm getNet}]]
foreach iterm $moved {
  touch [$iterm getNet]
  $iterm disconnect
}
foreach net $old_nets {
  prune_buffers $net clk_cfg_phase
}
set built [reset_tree_build $block $phase_net $moved cpm_playback_phase]
foreach row $built {
  record added [$block findInst [lindex $row 0]] playback_phase
  touch [$block findNet [lindex $row 0]]
}
puts "clk_cfg_phase: [llength $phase_loads] loads, [llength $moved] sequencer pins moved to playback_phase on [llength $built] buffers"

# the registers that drive the playback SRAMs leave rst_clk_n's and rst_cfg_n's trees
set list_file $::env(PLAYBACK_REGISTERS)
set handle [open $list_file]
set names [split [string trim [read $handle]] \n]
close $handle
set reset_pins [list [$toggle findITerm RESET_B]]
set old_nets {}
foreach name $names {
  if {$name eq "u_clock/playback_toggle\$_DFF_PN0_"} continue
  set iterm [[find_register $name] findITerm RESET_B]
  lappend old_nets [$iterm getNet]
  lappend reset_pins $iterm
}
if {[llength $reset_pins] != [llength $names]} {
  utl::error FLW 988 "repair ECO: [llength $reset_pins] reset pins for [llength $names] registers of $list_file"
}
foreach iterm $reset_pins {
  touch [$iterm getNet]
  $iterm disconnect
}
foreach net [lsort -unique $old_nets] {
  prune_buffers $net playback_reset
}
set built [reset_tree_build $block $playback_root $reset_pins cpm_reset_playback]
foreach row $built {
  record added [$block findInst [lindex $row 0]] playback_reset
  touch [$block findNet [lindex $row 0]]
}
puts "rst_playback_n: [llength $reset_pins] loads, [llength $built] buffers"
puts [format "  %5s %-28s %12s %10s" level buffers "load, fF" "loads each"]
foreach level [lsort -integer -unique [lmap row $built {lindex $row 1}]] {
  set rows [lsearch -all -inline -index 1 -integer $built $level]
  set sizes [lmap row $rows {lindex $row 2}]
  set load_ff [lmap row $rows {lindex $row 3}]
  set loads_each [lmap row $rows {lindex $row 4}]
  puts [format "  %5d %-28s %5d to %4d %4d to %3d" $level [lsort -unique $sizes] \
    [tcl::mathfunc::min {*}$load_ff] [tcl::mathfunc::max {*}$load_ff] \
    [tcl::mathfunc::min {*}$loads_each] [tcl::mathfunc::max {*}$loads_each]]
}

# every register whose value reaches a playback SRAM's input through logic alone now sits on
# the playback reset
set playback_nets [dict create [$playback_root getName] 1]
foreach row $built {
  dict set playback_nets [lindex $row 0] 1
}
set misses 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} continue
  set seen [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![string match *CLK $pin] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_inst $net]
    if {$driver eq "" || [$driver isBlock]} continue
    set reset [$driver findITerm RESET_B]
    if {$reset ne "NULL"} {
      if {![dict exists $playback_nets [[$reset getNet] getName]]} {
        puts "not on the playback reset: [$driver getName], feeding [$inst getName]"
        incr misses
      }
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
if {$misses} {
  utl::error FLW 989 "repair ECO: $misses registers drive a playback SRAM from another reset"
}

# the first playback stage takes rst_clk_n from the tree net nearest to it that has room under
# the fanout limit of eight, not from the root: a wire from the root's driver across the
# logic column to the stage slowed that driver's output to 0.52 ns (run 015), over the reset
# drivers' 0.3 ns
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      set out [pin_net [$iterm getInst] X]
      lappend nets $out
      lappend queue $out
    }
  }
  return $nets
}
lassign [$stage1 getLocation] stage_x stage_y
set stage_net ""
foreach net [tree_nets $clk_reset_net] {
  if {$net eq $clk_reset_net} continue
  set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  if {$loads >= 8} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $stage1} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $stage_x) + abs($y - $stage_y)}]
    if {$stage_net eq "" || $distance < $stage_distance} {
      set stage_net $net
      set stage_distance $distance
    }
  }
}
if {$stage_net eq ""} {
  utl::error FLW 992 "repair ECO: no net of rst_clk_n's tree with room for the playback stage"
}
move_pin [$stage1 findITerm D] $stage_net
puts "playback stage 1 samples rst_clk_n on [$stage_net getName], [expr {$stage_distance / double($dbu)}] um away"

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

set arguments [list -output_drc $::env(REPORTS_DIR)/repair_eco_route_drc.rpt -verbose 1]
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
    set inst [odb::dbInst_create $block $diode cpm_repair_eco_diode_[incr diodes]]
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
  utl::error FLW 990 "repair ECO: [llength $gates] gates still over the antenna margin"
}
if {[check_antennas]} {
  utl::error FLW 991 "repair ECO: check_antennas finds violations"
}
close $changes

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
