# the partition is a macro here: an instance that sets a parameter gets a derived module,
# which is emptied and takes the partition's own name, that of its views
foreach module [split [tee -q -s result.string select -list-mod *] "\n"] {
  if {![string match {$paramod\\cpm_channel\\*} $module]} continue
  yosys blackbox $module
  yosys chtype -set cpm_channel {t:$paramod\cpm_channel\*}
  yosys rename $module cpm_channel
}
