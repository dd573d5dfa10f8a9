read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc move_pin {bterm x0 y0 x1 y1} {
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# a west test port moved to the south edge
set x [expr {[$die xMin] + 100 * $dbu}]
move_pin [$block findBTerm {scan_in[0]}] $x [$die yMin] [expr {$x + $dbu}] [expr {[$die yMin] + $dbu}]

# a north pin moved past the die
set x [expr {[$die xMin] + 200 * $dbu}]
move_pin [$block findBTerm host_irq] $x [expr {[$die yMax] + $dbu}] [expr {$x + $dbu}] [expr {[$die yMax] + 2 * $dbu}]

write_db $::env(CASE_ODB)
