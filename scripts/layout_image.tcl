# PNG of a placed database: cells, macros, pins and the power grid, from the GUI without a display
read_db $::env(IMAGE_ODB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
