# Global placement stops with some cells still over the blocked band, and the
# resizer puts buffers on the straight line between a read register and its
# loads. Legalized, they would stand in the open strips and windows and join
# strips of different channels straight across the srams, so every cell over
# the row but the read registers and the sram ties is moved straight down
# under the row, where the logic lies.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [floorplan_geometry]
lassign [dict get $geometry row] row_x0 row_y0 row_x1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set kept [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[string match dout0* $pin] && [$other isInputSignal]
          || [$iterm isInputSignal] && [string match *__conb_* [[$cell getMaster] getName]]} {
        dict set kept $cell 1
      }
    }
  }
}

set lowered 0
set west [expr {round($row_x0 * $dbu)}]
set east [expr {round($row_x1 * $dbu)}]
set bottom [expr {round($row_y0 * $dbu)}]
set clear [expr {round(4.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [dict exists $kept $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] > $bottom && $x > $west && $x < $east} {
    $inst setLocation [$box xMin] [expr {$bottom - $clear - [$box getDY]}]
    incr lowered
  }
}
puts "row band: [dict size $kept] read registers and ties kept, $lowered cells moved under the row"
