# one corner in the session: with several loaded, every view gets the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the driving cells would count into every arc of the model
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# no clock tree yet: the registers see the clock at the budgeted insertion delay
set_clock_latency $::env(CPM_CLOCK_INSERTION) [all_clocks]

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# the model's clock tree arcs time the unbuffered clock net, tens of ns long: leave them out
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set kept {}
set group {}
foreach line $lines {
  if {$group eq "" && [string trim $line] eq "timing() \{"} {
    set group [list $line]
    set depth [string length [lindex [regexp -inline {^ *} $line] 0]]
    continue
  }
  if {$group ne ""} {
    lappend group $line
    if {$line eq "[string repeat " " $depth]\}"} {
      if {![string match "*_clock_tree_path;*" [join $group "\n"]]} {
        lappend kept {*}$group
      }
      set group {}
    }
    continue
  }
  lappend kept $line
}
set file [open $view w]
puts -nonewline $file [join $kept "\n"]
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
