source /opt/signoff/sdc.tcl

# slack at the corners that bind, and the clock arrival at every register and SRAM clock pin
proc report_stage {stage} {
  set lines {}
  lappend lines [format "%-34s %9.3f ns" "setup worst slack, slow" [worst_slack -max -corner slow]]
  lappend lines [format "%-34s %9.3f ns" "setup TNS, slow" [total_negative_slack -max -corner slow]]
  lappend lines [format "%-34s %9.3f ns" "hold worst slack, fast" [worst_slack -min -corner fast]]
  lappend lines [format "%-34s %9.3f ns" "hold TNS, fast" [total_negative_slack -min -corner fast]]
  lappend lines [format "%-34s %9.3f ns" "setup worst slack, fast" [worst_slack -max -corner fast]]
  lappend lines [format "%-34s %9.3f ns" "hold worst slack, slow" [worst_slack -min -corner slow]]

  set pins [::clock_arrival::latencies]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]] {
    if {![string match */A_CLK [get_full_name $pin]]} continue
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict set pins $clock $pin $corners
    }
  }
  dict for {clock sinks} $pins {
    foreach corner {slow fast} {
      set registers {}
      set macros {}
      dict for {pin corners} $sinks {
        if {![dict exists $corners $corner]} continue
        set time [expr {[dict get $corners $corner] * 1e9}]
        if {[[[$pin instance] cell] name] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
          lappend macros $time
        } else {
          lappend registers $time
        }
      }
      set all [concat $registers $macros]
      if {![llength $all]} continue
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      lappend lines [format "%-34s %9.3f ns (%d pins)" "clock $clock $corner, insertion max" [tcl::mathfunc::max {*}$all] [llength $all]]
      lappend lines [format "%-34s %9.3f ns" "clock $clock $corner, insertion mean" $mean]
      lappend lines [format "%-34s %9.3f ns" "clock $clock $corner, skew" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      if {[llength $macros]} {
        lappend lines [format "%-34s %9.3f to %.3f ns (registers %.3f to %.3f)" "clock $clock $corner, SRAMs" \
          [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
      }
    }
  }

  set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stage}_hold.rpt
  report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 >> $::env(REPORTS_DIR)/${stage}_hold.rpt
}
