# the tree builder gives macros a tree of their own, which clocks the SRAMs apart from the
# registers at their pins: their clock pins stay off until the register tree is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
