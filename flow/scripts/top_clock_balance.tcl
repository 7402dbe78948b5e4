source /opt/signoff/sdc.tcl

# the groups that the trunk feeds: the registers under each tap, entered at the tap's
# input, and each partition, entered at its clock gate's clock pin
proc clock_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk(_cfg)?_tap_[0-9]+$} $name]} {
      dict set groups $name [$inst findITerm A]
    }
  }
  foreach index {0 1 2 3} {
    set buffer [$block findInst clk_u_chan${index}_buffer]
    if {$buffer eq "NULL"} {
      utl::error FLW 923 "no clock buffer for partition u_chan$index"
    }
    set gate [[[$buffer findITerm A] getNet] getFirstOutput]
    dict set groups u_chan$index [[$gate getInst] findITerm CLK]
  }
  return $groups
}

# slow-corner window {earliest latest} of each group: its registers, or a partition's pin
# plus the spread of the tree inside it, from its slow view
proc group_windows {groups inside} {
  lassign $inside inside_min inside_max
  set roots {}
  dict for {group root} $groups {
    if {[string match *_tap_* $group]} {
      dict set roots $group [[[$root getInst] findITerm X] getNet]
    }
  }
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict for {group root} $roots {
        set name [$root getName]
        if {$net eq $name || [string match *_$name $net]} {
          dict lappend arrivals $group [dict get $corners slow]
        }
      }
    }
  }
  set windows {}
  dict for {group values} $arrivals {
    dict set windows $group [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  dict for {group root} $groups {
    if {![string match u_chan* $group]} continue
    set vertex [lindex [[sta::find_pin $group/clk] vertices] 0]
    set pin_arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    dict set windows $group [list [expr {$pin_arrival + $inside_min}] [expr {$pin_arrival + $inside_max}]]
  }
  return $windows
}

# the partition's clock tree, from the pin to its earliest and latest register
proc partition_insertion {} {
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {![string match *cpm_channel* [file tail $lib]]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    foreach side {min max} {
      set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $side]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 922 "no $side clock tree path in the partition's slow view"
      }
      lappend insertion [expr {$value * 1e-9}]
    }
  }
  if {![info exists insertion]} {
    utl::error FLW 924 "no slow view of the partition among the libraries"
  }
  return $insertion
}

proc add_clock_pad {block master name root} {
  set pad [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set feed [$root getNet]
  $root disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm X] connect $net
  $root connect $net
  $pad setLocation {*}[[$root getInst] getLocation]
  $pad setPlacementStatus PLACED
}

# pads at each group's entry until its latest sink is within the tolerance of the latest
# sink of all at the first step: the flat skew is then the widest group's own spread. Pads
# of the coarse master take the bulk and the fine master the rest, rounded, so that a group
# overshoots by half a fine pad at most. The target stays that of the first step: taken
# again at each step, it followed each overshoot up, by 0.28 ns at the tree and 0.23 ns at
# global route in run 010. update is the parasitics estimate
proc balance_clock_groups {block label coarse fine tolerance steps update} {
  set groups [clock_groups $block]
  set inside [partition_insertion]
  puts [format "partition clock tree from its pin: %.3f to %.3f ns" {*}[lmap value $inside {expr {$value * 1e9}}]]
  for {set step 0} {$step < $steps} {incr step} {
    uplevel #0 $update
    set windows [group_windows $groups $inside]
    set latest [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap window [dict values $windows] {lindex $window 0}]]
    if {$step == 0} {
      set target $latest
    }
    puts [format "clock groups, %s step %d: %.3f to %.3f ns, spread %.3f ns, target %.3f ns" $label $step \
      [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}] [expr {$target * 1e9}]]
    set padded 0
    dict for {group window} $windows {
      lassign $window first last
      puts [format "  %-14s %.3f to %.3f ns" $group [expr {$first * 1e9}] [expr {$last * 1e9}]]
      set deficit [expr {$target - $last}]
      if {$deficit < $tolerance} continue
      set pads {}
      lassign $coarse master delay
      if {$master ne ""} {
        set count [expr {int($deficit / $delay)}]
        lappend pads {*}[lrepeat $count $master]
        set deficit [expr {$deficit - $count * $delay}]
      }
      lassign $fine master delay
      lappend pads {*}[lrepeat [expr {int(round($deficit / $delay))}] $master]
      if {![llength $pads]} continue
      set index 0
      foreach master $pads {
        add_clock_pad $block [[ord::get_db] findMaster $master] clk_pad_${group}_${label}${step}_[incr index] \
          [dict get $groups $group]
      }
      incr padded
    }
    if {!$padded} break
  }
}
