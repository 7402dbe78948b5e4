# scan flops now, since scan_replace crashes once the power grid exists
set_dft_config -clock_mixing no_mix
scan_replace

# until the chains are stitched, each scan flop takes its enable from scan_en and
# shifts its own output, so that no scan pin is left floating
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  set enable [$inst findITerm SCE]
  if {$data eq "NULL" || $enable eq "NULL" || [$enable getNet] ne "NULL"} continue
  $enable connect $scan_enable
  $data connect [[$inst findITerm Q] getNet]
}
