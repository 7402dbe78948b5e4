# check_antennas counts only the routed wires, so the metal that a macro's LEF gives a pin
# (ANTENNAPARTIALMETALAREA) is left out: SRAM inputs that it read at 193 stood at 262 in the
# kit's deck once the diode credit of a driver that joins only on a higher metal was taken
# out. Each input pin here gets the largest cumulative ratio over the layers at which no
# diffusion has joined its net yet, plus the macro's own metal up to that layer over the
# pin's gate area. Where a macro's gate joins above Metal2 this overstates the ratio

proc macro_pin_metal {lef_files} {
  set pins {}
  foreach file $lef_files {
    set channel [open $file]
    set macro ""
    set pin ""
    set partial {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set partial {}
      } elseif {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        dict incr partial $layer 0
        dict set partial $layer [expr {[dict get $partial $layer] + $area}]
      } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area] && $area > 0} {
        dict set pins $macro/$pin [list $area $partial]
      }
    }
    close $channel
  }
  return $pins
}

# the macro's own metal up to a layer, over the pin's gate area
proc own_ratio {macro_metal key layer} {
  if {![dict exists $macro_metal $key]} {
    return 0.0
  }
  set tech [[ord::get_db] getTech]
  set level [[$tech findLayer $layer] getRoutingLevel]
  lassign [dict get $macro_metal $key] gate partial
  set area 0.0
  dict for {name value} $partial {
    if {[[$tech findLayer $name] getRoutingLevel] <= $level} {
      set area [expr {$area + $value}]
    }
  }
  return [expr {$area / $gate}]
}

proc net_gate_ratios {net macro_metal} {
  utl::redirectStringBegin
  check_antennas -net [$net getName] -verbose
  set text [utl::redirectStringEnd]

  set result {}
  set pin ""
  set layer ""
  set cumulative ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      set key $master/[string range $pin [expr {[string last / $pin] + 1}] end]
      dict set result $pin [list 0.0 "" 0.0]
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set cumulative ""
    } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set cumulative $value
    } elseif {$cumulative ne "" && [regexp {^\s*Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)} $line -> required]} {
      # a required ratio of the bar itself means no diffusion has joined the net yet
      if {$pin ne "" && $required > 0 && $required <= $::antenna_bar && [regexp {^(Top)?Metal} $layer]} {
        lassign [dict get $result $pin] worst
        set own [own_ratio $macro_metal $key $layer]
        set total [expr {$cumulative + $own}]
        if {$total > $worst} {
          dict set result $pin [list $total $layer $own]
        }
      }
      set cumulative ""
    }
  }
  return $result
}

# input pins over the margin, as {iterm ratio layer own}
proc antenna_gates {block margin macro_metal} {
  set gates {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $::antenna_min_length} continue
    dict for {pin values} [net_gate_ratios $net $macro_metal] {
      lassign $values ratio layer own
      if {$ratio <= $margin} continue
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 961 "antenna report names an unknown instance in $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL"} {
        utl::error FLW 962 "antenna report names an unknown pin $pin"
      }
      lappend gates [list $iterm $ratio $layer $own]
    }
  }
  return $gates
}
