set limit $::env(RESET_LIMIT)
set resets {rst_clk_n rst_cfg_n}
if {[info exists ::env(RESET_NETS)]} {
  set resets $::env(RESET_NETS)
}
set out $::env(RESET_OUT)
set failures {}

proc verdict {failures} {
  if {[llength $failures]} {
    puts "RESET SLEW FAIL: [join $failures {; }]"
    exit 1
  }
  puts "RESET SLEW PASS"
  exit 0
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "Error: $message\n"
  }
  return $text
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# buffers and inverters by their Liberty function
set repeaters {}
proc is_repeater {master} {
  global repeaters
  set name [$master getName]
  if {![dict exists $repeaters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set repeaters $name [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return [dict get $repeaters $name]
}

# design at the slow corner
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_db $::env(RESET_ODB)
set block [ord::get_db_block]
set messages [captured {read_spef $::env(RESET_SPEF)}]
if {[regexp -line {^.*Error.*$} $messages line]} {
  verdict [list "SPEF $::env(RESET_SPEF): $line"]
}

set clock_tree_built 1
set messages [captured {read_sdc $::env(RESET_SDC)}]
if {[regexp -line {^.*(?:Error|not found).*$} $messages line]} {
  verdict [list "$::env(RESET_SDC): $line"]
}
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

foreach reset $resets {
  puts ""
  puts $reset

  # root: the driver of the reset's net out of u_clock, traced back past buffers and inverters
  set net [$block findNet $reset]
  if {$net eq "NULL"} {
    lappend failures "$reset: no such net"
    continue
  }
  set root [$net getFirstOutput]
  while {$root ne "NULL" && [is_repeater [[$root getInst] getMaster]]} {
    set input [input_iterm [$root getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set root NULL
      break
    }
    set root [[$input getNet] getFirstOutput]
  }
  if {$root eq "NULL"} {
    lappend failures "$reset: no cell drives it"
    continue
  }

  # the tree, level by level through buffers and inverters
  set drivers [list [list $root 0]]
  set sinks {}
  set diodes 0
  set masters {}
  set seen [dict create [$root getNet] 1]
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    lassign [lindex $drivers $index] driver level
    set fanout 0
    foreach load [[$driver getNet] getITerms] {
      if {$load eq $driver || [$load getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        incr diodes
        continue
      }
      incr fanout
      if {[is_repeater $master]} {
        set output [output_iterm $inst]
        if {$output eq "NULL" || [dict exists $seen [$output getNet]]} continue
        dict set seen [$output getNet] 1
        lappend drivers [list $output [expr {$level + 1}]]
        dict incr masters [$master getName]
      } else {
        lappend sinks [list [pin_name $load] $level]
      }
    }
    foreach bterm [[$driver getNet] getBTerms] {
      lappend sinks [list [$bterm getName] $level]
    }
    lset drivers $index [list $driver $level $fanout]
  }
  if {![llength $sinks]} {
    lappend failures "$reset: empty tree"
    continue
  }

  # slews of every driver, after the SPEF annotation of its net
  set rows {}
  set unannotated {}
  foreach entry $drivers {
    lassign $entry driver level fanout
    set name [pin_name $driver]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend failures "$reset: $name not in the timing graph"
      continue
    }
    if {![sta::parasitics_annotated $pin $scene]} {
      lappend unannotated [[$driver getNet] getName]
    }
    set slew [get_property $pin slew_max]
    lappend rows [list $name [[[$driver getInst] getMaster] getName] $level $fanout $slew]
  }
  if {![llength $rows]} {
    continue
  }
  set rows [lsort -real -decreasing -index 4 $rows]
  set over {}
  foreach row $rows {
    if {[lindex $row 4] > $limit} {
      lappend over $row
    }
  }

  set levels 0
  set counts {}
  foreach sink $sinks {
    set levels [expr {max($levels, [lindex $sink 1])}]
    set port [lindex [split [lindex $sink 0] /] end]
    dict incr counts $port
  }
  set repeater_count 0
  set by_master {}
  foreach master [lsort -dictionary [dict keys $masters]] {
    incr repeater_count [dict get $masters $master]
    lappend by_master "$master [dict get $masters $master]"
  }
  set kinds {}
  foreach port [lsort [dict keys $counts]] {
    lappend kinds "$port [dict get $counts $port]"
  }

  lassign [lindex $drivers 0] driver
  puts "  root: [pin_name $driver] ([[[$driver getInst] getMaster] getName])"
  puts "  buffers and inverters: $repeater_count ([join $by_master {, }])"
  puts "  levels: $levels"
  puts "  sinks: [llength $sinks] ([join $kinds {, }]), antenna diodes $diodes"
  puts "  nets: [llength $drivers], [expr {[llength $drivers] - [llength $unannotated]}] with parasitics"
  lassign [lindex $rows 0] name master level fanout slew
  puts [format "  worst slew: %.4f ns at %s" $slew $name]

  if {[llength $over]} {
    puts "  driver outputs over $limit ns: [llength $over]"
    set listed $over
  } else {
    puts "  driver outputs over $limit ns: none, the five worst:"
    set listed [lrange $rows 0 4]
  }
  puts [format "    %-56s %-20s %5s %6s %9s" pin cell level fanout "slew (ns)"]
  foreach row $listed {
    lassign $row name master level fanout slew
    puts [format "    %-56s %-20s %5d %6d %9.4f" $name $master $level $fanout $slew]
  }

  # every driver, for the record
  set channel [open $out/$reset.drivers w]
  foreach row $rows {
    puts $channel [format "%-56s %-20s %5d %6d %9.4f" {*}$row]
  }
  close $channel

  # recovery and removal at the sinks, for information
  set pins {}
  foreach sink $sinks {
    set pin [sta::find_pin [lindex $sink 0]]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  set worst {}
  set checked {}
  foreach end [find_timing_paths -to $pins -path_delay min_max -group_path_count [expr {2 * [llength $pins]}] \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set role [$end check_role]
    set slack [sta::time_sta_ui [$end slack]]
    dict incr checked $role
    if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
      dict set worst $role [list $slack [get_full_name [[$end vertex] pin]]]
    }
  }
  foreach role {recovery removal} {
    if {[dict exists $worst $role]} {
      lassign [dict get $worst $role] slack pin
      puts [format "  worst %s slack: %.3f ns at %s (%d sinks checked)" $role $slack $pin [dict get $checked $role]]
    } else {
      puts "  worst $role slack: no $role check on the sinks"
    }
  }

  if {[llength $unannotated]} {
    lappend failures "$reset: nets without parasitics ([llength $unannotated], first [lindex $unannotated 0])"
  }
  if {[llength $over]} {
    lassign [lindex $over 0] name master level fanout slew
    lappend failures [format "%s: %d driver outputs over %s ns, worst %.4f ns at %s" $reset [llength $over] $limit $slew $name]
  }
}

puts ""
verdict $failures
