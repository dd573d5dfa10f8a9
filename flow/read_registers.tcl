# The sram's dout0 may drive only 27.56 fF, so its read registers are moved
# from their global placement to beside their pins, up the data channel, and
# legalized there with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clear [expr {round(4.0 * $dbu)}]
set moved 0
set far 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set box [$inst getBBox]
  for {set bit 0} {$bit < 32} {incr bit} {
    set iterm [$inst findITerm "dout0\[$bit\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/dout0\[$bit\] is not connected"
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {$cell eq $inst || ![$sink isInputSignal]} {
        continue
      }
      set master [$cell getMaster]
      if {[$inst getOrient] eq "R90"} {
        set x [expr {[$box xMax] + $clear}]
      } else {
        set x [expr {[$box xMin] - $clear - [$master getWidth]}]
      }
      set y [expr {$pin_y - [$master getHeight] / 2}]
      if {abs($x - $pin_x) + abs($y - $pin_y) > 100 * $dbu} {
        incr far
      }
      $cell setLocation $x $y
      incr moved
    }
  }
}
puts "read registers: $moved cells moved beside their dout0 pins"
if {$moved != 320 || $far} {
  error "read registers: expected 320 cells beside their pins, moved $moved, $far too far"
}
