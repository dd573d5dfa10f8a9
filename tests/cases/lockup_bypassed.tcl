read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# the first lockup latch taken out of its chain, its load moved to its input
set latch ""
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__dlxtn_* [[$inst getMaster] getName]]} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  error "no lockup latch in $::env(CHECK_ODB)"
}
set input [$latch findITerm D]
set output [$latch findITerm Q]
set source [$input getNet]
set loads {}
foreach iterm [[$output getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {$source eq "NULL" || [llength $loads] == 0} {
  error "lockup latch [$latch getName] is not connected"
}
$input disconnect
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $source
}
puts "bypassed [$latch getName]"

write_db $::env(CASE_ODB)
