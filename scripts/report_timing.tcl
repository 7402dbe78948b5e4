# placed timing at the slow corner, alone in the session so that no other corner mixes in
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macros [$master getName]] < 0} {
    lappend macros [$master getName]
  }
}
foreach master $macros {
  group_path -name $master -from [get_cells -filter "ref_name == $master" *]
}

set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "placed timing, slow corner, [file tail $::env(TIMING_SDC)]"
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_delay -format slack_only >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -format short -digits 3
puts "paths in $report"

# failing paths by register group: bit indices and register suffixes folded
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set points [get_property $path_end points]
  set stages 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  set start [register_group [get_property [lindex $points 0] pin]]
  set end [register_group [get_property [lindex $points end] pin]]
  set key [list $start $end]
  set slack [get_property $path_end slack]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack $stages [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 2] + 1 : 1}]]
  } else {
    dict set groups $key [lreplace [dict get $groups $key] 2 2 [expr {[lindex [dict get $groups $key] 2] + 1}]]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list {*}$value {*}$key]
}
set summary [open $::env(REPORTS_DIR)/3_place_failing.txt w]
puts $summary [format "%8s %6s %9s  %s" slack stages endpoints "start -> end"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack stages count start end
  puts $summary [format "%8.3f %6d %9d  %s -> %s" $slack $stages $count $start $end]
}
close $summary
puts "failing paths by group in $::env(REPORTS_DIR)/3_place_failing.txt"
