# buffer trees for the synchronized resets, planned from where their loads lie

# loads behind a net's buffers, and the buffers themselves
proc reset_tree_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  return [list $loads $buffers]
}

proc reset_pin_ff {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::reset_pin_cache($key)]} {
    set ::reset_pin_cache($key) [lib_pin_ff {*}[split $key /]]
  }
  return $::reset_pin_cache($key)
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# two halves at the median of the longer side; halves that are whole multiples of the fanout
# keep the groups full
proc reset_split {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -integer -index $index [lsort -integer -index [expr {1 - $index}] $nodes]]
  set count [llength $sorted]
  set groups [expr {($count + $::reset_fanout - 1) / $::reset_fanout}]
  set half [expr {(($groups + 1) / 2) * $::reset_fanout}]
  if {$half >= $count} {
    set half [expr {$count / 2}]
  }
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc reset_centre {group} {
  set count [llength $group]
  return [list [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double($count))}]]
}

# groups of at most reset_fanout nodes whose load the largest buffer drives from their centre;
# a node is {x y iterm capacitance}
proc reset_groups {nodes {budget 1}} {
  if {[llength $nodes] == 1} {
    return [list $nodes]
  }
  if {[llength $nodes] <= $::reset_fanout && \
      (!$budget || [reset_load $nodes {*}[reset_centre $nodes]] <= $::reset_budget_ff)} {
    return [list $nodes]
  }
  set groups {}
  foreach half [reset_split $nodes] {
    lappend groups {*}[reset_groups $half $budget]
  }
  return $groups
}

# half perimeter of the group's box with its driver, times a Steiner factor
proc reset_wire_um {group x y} {
  set xs [concat $x [lmap node $group {lindex $node 0}]]
  set ys [concat $y [lmap node $group {lindex $node 1}]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set factor [expr {[llength $group] > 3 ? 1.5 : 1.1}]
  return [expr {$factor * $span / double($::reset_dbu)}]
}

proc reset_load {group x y} {
  set load [expr {$::reset_wire_ff_um * [reset_wire_um $group $x $y]}]
  foreach node $group {
    set load [expr {$load + [lindex $node end]}]
  }
  return $load
}

# the smallest buffer whose share covers the estimated load
proc reset_buffer_size {load} {
  foreach size $::reset_sizes {
    if {$load <= [dict get $::reset_load_ff $size]} {
      return $size
    }
  }
  return [lindex $::reset_sizes end]
}

proc reset_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# levels of buffers from the loads up, until one buffer beside the net's driver takes them all
proc reset_tree_build {block root_net loads prefix} {
  set nodes {}
  foreach iterm $loads {
    lassign [iterm_point $iterm] x y
    lappend nodes [list $x $y $iterm [reset_pin_ff $iterm]]
  }
  lassign [iterm_point [$root_net getFirstOutput]] driver_x driver_y

  set buffers {}
  set level 0
  while {1} {
    incr level
    set groups [reset_groups $nodes]
    if {[llength $groups] == [llength $nodes] && [llength $nodes] > 1} {
      set groups [reset_groups $nodes 0]
    }
    set top 0
    if {[llength $groups] == 1} {
      if {[reset_load [lindex $groups 0] $driver_x $driver_y] <= $::reset_budget_ff} {
        set top 1
      } else {
        set groups [reset_split [lindex $groups 0]]
      }
    }
    set next {}
    set index 0
    foreach group $groups {
      # a lone node goes up a level as it is, with no buffer of its own
      if {[llength $group] == 1 && !$top} {
        lappend next [lindex $group 0]
        continue
      }
      if {$top} {
        lassign [list $driver_x $driver_y] x y
      } else {
        lassign [reset_centre $group] x y
      }
      set load [reset_load $group $x $y]
      set size [reset_buffer_size $load]
      set name ${prefix}_${level}_[incr index]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_$size] $name]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      reset_connect [$inst findITerm X] $net
      foreach node $group {
        reset_connect [lindex $node 2] $net
      }
      lappend buffers [list $name $level $size [format %.0f $load] [llength $group]]
      lappend next [list $x $y [$inst findITerm A] [dict get $::reset_input_ff $size]]
    }
    set nodes $next
    if {$top} break
  }
  reset_connect [lindex $nodes 0 2] $root_net
  return $buffers
}
