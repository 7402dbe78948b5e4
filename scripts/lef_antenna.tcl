proc fail {message} {
  if {[info exists ::scratch]} {
    file delete -force $::scratch
  }
  puts "FAIL $message"
  puts "lef antenna: FAIL"
  exit 1
}

# summed OXIDE1 figures of every pin in a LEF: areas(MACRO,PIN,gate|diff)
proc pin_areas {file} {
  set areas {}
  set macro ""
  set pin ""
  set model OXIDE1
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set value [lindex $words 1]
    switch -- [lindex $words 0] {
      MACRO {
        set macro $value
      }
      PIN {
        set pin $value
        set model OXIDE1
      }
      END {
        if {$value eq $pin} {
          set pin ""
        }
      }
      ANTENNAMODEL {
        set model $value
      }
      ANTENNAGATEAREA {
        if {$pin ne "" && $model eq "OXIDE1"} {
          dict set areas $macro,$pin,gate [expr {[dict_value $areas $macro,$pin,gate] + $value}]
        }
      }
      ANTENNADIFFAREA {
        if {$pin ne ""} {
          dict set areas $macro,$pin,diff [expr {[dict_value $areas $macro,$pin,diff] + $value}]
        }
      }
    }
  }
  close $channel
  return $areas
}

proc dict_value {areas key} {
  if {[dict exists $areas $key]} {
    return [dict get $areas $key]
  }
  return 0.0
}

foreach name {ODB LEF_IN LEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(ODB)
set lef_in $::env(LEF_IN)
set lef_out $::env(LEF_OUT)
foreach file [list $odb_file $lef_in] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
if {[info exists ::env(TECH_LEF)]} {
  set tech_lef $::env(TECH_LEF)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
} else {
  fail "neither TECH_LEF nor FLOW_HOME is set"
}
if {![file isfile $tech_lef]} {
  fail "missing input $tech_lef"
}

file delete -force $lef_out
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set scratch [file normalize $lef_out.work]
file delete -force $scratch
file mkdir $scratch

# cell and macro figures
# odb's getters for the antenna tables fill a C++ vector that Tcl can't pass, so the
# masters are written out with odb's own LEF writer and their figures read from that
set cell_areas {}
set index 0
foreach lib [$db getLibs] {
  set file $scratch/lib_[incr index].lef
  odb::write_macro_lef $lib $file
  set cell_areas [dict merge $cell_areas [pin_areas $file]]
}

# pins of the abstract
set lines {}
set channel [open $lef_in]
while {[gets $channel line] >= 0} {
  lappend lines $line
}
close $channel

set macros [regexp -all -inline -line {^\s*MACRO\s+\S+} [join $lines \n]]
if {[llength $macros] != 1} {
  fail "$lef_in holds [llength $macros] macros, not one"
}
set macro [lindex [lindex $macros 0] 1]
if {$macro ne [$block getName]} {
  fail "$lef_in describes $macro, the database $odb_file holds [$block getName]"
}

set output {}
set problems {}
set written {}
set supplies 0
set unloaded {}
set counts [dict create INPUT 0 OUTPUT 0 INOUT 0]
set count [llength $lines]
for {set row 0} {$row < $count} {incr row} {
  set line [lindex $lines $row]
  if {![regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    lappend output $line
    continue
  }

  # one PIN block
  set body [list $line]
  while {[incr row] < $count} {
    set line [lindex $lines $row]
    lappend body $line
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      break
    }
  }
  set direction ""
  set use SIGNAL
  set layer ""
  set in_port 0
  foreach line $body {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      DIRECTION { set direction [lindex $words 1] }
      USE { set use [lindex $words 1] }
      PORT { set in_port 1 }
      LAYER {
        if {$in_port && $layer eq ""} {
          set layer [lindex $words 1]
        }
      }
    }
  }

  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    lappend problems "pin $pin of $lef_in is no port of $odb_file"
    lappend output {*}$body
    continue
  }
  if {$use in {POWER GROUND}} {
    incr supplies
    lappend output {*}$body
    continue
  }
  if {$layer eq ""} {
    lappend problems "pin $pin has no shape"
  }
  if {![dict exists $counts $direction]} {
    lappend problems "pin $pin has no direction"
    set direction INOUT
  }
  dict incr counts $direction

  # gates and diffusion on the port's net
  set gate 0.0
  set diff 0.0
  set loads 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [$master getName],[[$iterm getMTerm] getName]
      set gate [expr {$gate + [dict_value $cell_areas $key,gate]}]
      set diff [expr {$diff + [dict_value $cell_areas $key,diff]}]
      if {[$iterm getIoType] ne "INPUT" || [$master getType] eq "CORE_ANTENNACELL"} continue
      incr loads
      if {[dict_value $cell_areas $key,gate] <= 0} {
        lappend problems "pin $pin: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([$master getName]) has no gate area"
      }
    }
  }

  # an input that reaches no gate at all keeps no gate figure, and is listed
  if {$direction in {INPUT INOUT} && $loads == 0} {
    lappend unloaded $pin
  } elseif {$direction in {INPUT INOUT} && $gate <= 0} {
    lappend problems "input $pin: no gate area on its net"
  }
  if {$direction in {OUTPUT INOUT} && $diff <= 0} {
    lappend problems "output $pin: no diffusion area on its net"
  }

  set figures {}
  if {$diff > 0} {
    lappend figures [format "    ANTENNADIFFAREA %.5f LAYER %s ;" $diff $layer]
  }
  if {$gate > 0} {
    lappend figures [format "    ANTENNAGATEAREA %.5f LAYER %s ;" $gate $layer]
  }
  dict set written $pin [list $direction $gate $diff $layer]

  # the figures go ahead of the first PORT, in place of any the abstract had
  set placed 0
  foreach line $body {
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA|ANTENNAMODEL)\M} $line]} {
      continue
    }
    if {!$placed && [regexp {^\s*PORT\M} $line]} {
      lappend output {*}$figures
      set placed 1
    }
    lappend output $line
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $problem"
  }
  fail "no LEF written"
}

set candidate $scratch/[file tail $lef_out]
set channel [open $candidate w]
puts $channel [join $output \n]
close $channel

# read back in a session of its own
set check $scratch/read_back.tcl
set readback $scratch/read_back.lef
set channel [open $check w]
puts $channel "read_lef $tech_lef"
puts $channel "read_lef $candidate"
puts $channel "set master \[\[ord::get_db\] findMaster $macro\]"
puts $channel "if {\$master eq \"NULL\"} { puts \"no macro $macro\"; exit 1 }"
puts $channel "odb::write_macro_lef \[\$master getLib\] $readback"
close $channel
file delete -force $readback
set status [catch {exec openroad -no_init -no_splash -exit $check 2>@1} log]
set messages [regexp -all -inline -line {^.*(?:ERROR|WARNING|Error).*$} $log]
if {$status || [llength $messages] || ![file isfile $readback]} {
  puts [join [lrange [split $log \n] end-20 end] \n]
  fail "the annotated LEF does not read back cleanly"
}
set read_areas [pin_areas $readback]
foreach {pin figures} $written {
  lassign $figures direction gate diff layer
  foreach kind {gate diff} {
    set expected [set $kind]
    set found [dict_value $read_areas $macro,$pin,$kind]
    # odb writes six significant digits
    if {abs($found - $expected) > max(1e-4, 1e-5 * $expected)} {
      lappend problems "pin $pin reads back with $kind area $found, not $expected"
    }
  }
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $problem"
  }
  fail "the annotated LEF reads back with other figures"
}
file mkdir [file dirname $lef_out]
file copy -force $candidate $lef_out

# summary
set rows {}
foreach {pin figures} $written {
  lappend rows [list $pin {*}$figures]
}
puts "antenna figures of $macro from $odb_file"
puts [format "pins: %d inputs, %d outputs, %d inouts, %d supply pins left as they were" \
  [dict get $counts INPUT] [dict get $counts OUTPUT] [dict get $counts INOUT] $supplies]
if {[llength $unloaded]} {
  puts "inputs without loads, so without a gate figure: [join $unloaded {, }]"
}
foreach {title index} {"largest gate areas" 2 "largest diffusion areas" 3} {
  puts "$title (um2):"
  foreach row [lrange [lsort -real -decreasing -index $index $rows] 0 4] {
    lassign $row pin direction gate diff layer
    puts [format "  %-24s %-6s gate %9.4f  diff %8.4f  %s" $pin $direction $gate $diff $layer]
  }
}
puts "written $lef_out, read back with the same figures"
file delete -force $scratch
puts "lef antenna: PASS"
