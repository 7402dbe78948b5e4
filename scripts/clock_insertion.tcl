set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set reports $::env(CLOCK_REPORTS)
set srams $::env(CLOCK_SRAMS)
set top_nets $::env(CLOCK_TOP_NETS)
set failures {}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "Error: $message\n"
  }
  return $text
}

proc save {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# netlists and parasitics of both levels, or of the partition alone
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
set partitions {}
if {$level eq "cpm_top"} {
  read_verilog $::env(CLOCK_TOP_NETLIST)
}
read_verilog $::env(CLOCK_CHANNEL_NETLIST)
set messages [captured {link_design $level}]
save $reports/link.log $messages
if {[regexp -line {^(Error|Warning).*} $messages line]} {
  lappend failures "link: $line"
}
if {$level eq "cpm_top"} {
  foreach cell [get_cells -quiet -filter "ref_name == cpm_channel" *] {
    lappend partitions [get_full_name $cell]
  }
  if {![llength $partitions]} {
    lappend failures "link: no instance of cpm_channel under cpm_top"
  }
  set messages [captured {read_spef $::env(CLOCK_TOP_SPEF)}]
  foreach partition $partitions {
    append messages [captured {read_spef -path $partition $::env(CLOCK_CHANNEL_SPEF)}]
  }
} else {
  set messages [captured {read_spef $::env(CLOCK_CHANNEL_SPEF)}]
}
save $reports/spef.log $messages
set spef_misses [regexp -all -line {not found} $messages]
if {[regexp -line {^Error.*} $messages line]} {
  lappend failures "parasitics: $line"
}

# drivers with loads but no parasitics
set messages [captured {report_parasitic_annotation -report_unannotated}]
save $reports/annotation.rpt $messages
set listed 0
set unannotated {}
foreach name [split $messages "\n"] {
  if {[string match "Found *" $name]} {
    set listed [string match "Found * unannotated drivers." $name]
    continue
  }
  set name [string trim $name]
  if {!$listed || $name eq ""} continue
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {![llength $net]} continue
  if {[regexp {Number of loads: ([1-9][0-9]*)} [captured {report_net $net}]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  lappend failures "parasitics: [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# clocks of mode func, propagated
set sdc constraints/$level/func.sdc
set messages [captured {read_sdc $sdc}]
save $reports/sdc.log $messages
foreach line [regexp -all -inline -line {^.*(?:not found|no valid objects|matches no).*$|^Error.*$} $messages] {
  lappend failures "$sdc: $line"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $corner $failure"
  }
  exit 1
}
set_propagated_clock [all_clocks]

# the arrivals below are read from the timing graph, which worst_slack brings up to date
worst_slack -max

# the rising edge of any clock at a pin, midway between its early and late arrival, in ns
proc arrival {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock } [$path tag] -> clock]} {
          dict lappend times $side [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        }
      }
      $paths finish
    }
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2}]
}

# a partition's clock pin has no timing node of its own, so its arrival is taken at the
# earliest cell input inside, and the top's wire to the pin stays out of the partition's share
set origin {}
foreach partition $partitions {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $partition/clk] -filter "direction == input"] {
    lappend times [arrival $pin]
  }
  dict set origin $partition [tcl::mathfunc::min {*}$times]
}

# every register and SRAM clock pin, grouped by level and kind
set groups {}
set unclocked {}
set listing {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $srams ? "SRAMs" : "registers"}]
  set owner $level
  set local ""
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      set owner $partition
    }
  }
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked $name
    continue
  }
  if {$owner in $partitions} {
    set local [expr {$time - [dict get $origin $owner]}]
    if {$top_nets eq "ideal"} {
      set time $local
    }
  } elseif {$top_nets eq "ideal"} {
    set time 0.0
  }
  dict lappend groups "$owner $kind" [list $time $name $local]
  dict lappend groups all [list $time $name $local]
  lappend listing [format "%9.3f  %-20s %s" $time "$owner $kind" $name]
}
save $reports/pins.txt "[join [lsort -real -index 0 $listing] \n]\n"

# insertion and skew, per group and over all
set lines {}
set title "clock insertion of $level at the $corner corner"
if {$top_nets eq "ideal"} {
  append title ", the top's clock nets ideal (top sinks at 0, partition sinks from their clk pin)"
}
if {$::env(CLOCK_ESTIMATE)} {
  append title ", top parasitics ESTIMATED"
}
lappend lines $title
lappend lines [format "%-20s %6s %9s %9s %9s %9s  %s" group pins earliest mean latest skew "earliest and latest pin"]
set figures {}
foreach group [concat [lsort [lsearch -all -inline -not [dict keys $groups] all]] all] {
  set sinks [lsort -real -index 0 [dict get $groups $group]]
  set times [lmap sink $sinks {lindex $sink 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [lindex $sinks 0] earliest early_pin
  lassign [lindex $sinks end] latest late_pin
  lappend lines [format "%-20s %6d %9.3f %9.3f %9.3f %9.3f  %s, %s" $group [llength $sinks] \
    $earliest $mean $latest [expr {$latest - $earliest}] $early_pin $late_pin]
  lappend figures [join [list group $group [llength $sinks] [format %.3f $earliest] [format %.3f $mean] \
    [format %.3f $latest] [format %.3f [expr {$latest - $earliest}]]] \t]
}
foreach partition $partitions {
  set locals {}
  foreach group [list "$partition registers" "$partition SRAMs"] {
    if {[dict exists $groups $group]} {
      lappend locals {*}[lmap sink [dict get $groups $group] {lindex $sink 2}]
    }
  }
  set line [format "%-20s from its clk pin %.3f to %.3f ns (budget 1.8 ns)" $partition \
    [tcl::mathfunc::min {*}$locals] [tcl::mathfunc::max {*}$locals]]
  set pin_arrival -
  if {$top_nets eq "propagated"} {
    append line [format ", clk pin at %.3f ns (budget 2.5 ns)" [dict get $origin $partition]]
    set pin_arrival [format %.3f [dict get $origin $partition]]
  }
  lappend lines $line
  lappend figures [join [list partition $partition $pin_arrival [format %.3f [tcl::mathfunc::min {*}$locals]] \
    [format %.3f [tcl::mathfunc::max {*}$locals]]] \t]
}

set sinks [lsort -real -index 0 [dict get $groups all]]
lassign [lindex $sinks 0] earliest early_pin
lassign [lindex $sinks end] latest late_pin
set skew [expr {$latest - $earliest}]
set verdicts {}
set state [expr {$latest <= $::env(CLOCK_MAX_INSERTION) ? "PASS" : "FAIL"}]
lappend verdicts [format "%s insertion %.3f ns (at most %s) at %s" $state $latest $::env(CLOCK_MAX_INSERTION) $late_pin]
lappend figures [join [list check "insertion, at most $::env(CLOCK_MAX_INSERTION) ns" $state [format %.3f $latest]] \t]
set state [expr {$skew <= $::env(CLOCK_MAX_SKEW) ? "PASS" : "FAIL"}]
lappend verdicts [format "%s skew %.3f ns (at most %s), %s at %.3f ns to %s at %.3f ns" \
  $state $skew $::env(CLOCK_MAX_SKEW) $early_pin $earliest $late_pin $latest]
lappend figures [join [list check "skew, at most $::env(CLOCK_MAX_SKEW) ns" $state [format %.3f $skew]] \t]
set state [expr {[llength $unclocked] ? "FAIL" : "PASS"}]
lappend verdicts [format "%s clock pins without a clock: %d%s" $state \
  [llength $unclocked] [expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]]
lappend figures [join [list check "clock pins without a clock" $state [llength $unclocked]] \t]
save $reports/figures.txt "[join $figures \n]\n"
if {$spef_misses} {
  lappend lines "note: $spef_misses SPEF names are not in the netlists"
}
lappend lines {*}$verdicts

save $reports/summary.txt "[join $lines \n]\n"
puts [join $lines \n]
if {[llength [lsearch -all $verdicts FAIL*]]} {
  exit 1
}
