read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# the die 100 um wider to the east
set wider [$block getDieArea]
$wider set_xhi [expr {[$die xMax] + 100 * $dbu}]
$block setDieArea $wider

# a table sram mirrored, its pins facing north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_flow_tables* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    break
  }
}

# the core clock moved to the south edge
set bterm [$block findBTerm clk_core]
set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $dbu}] [expr {[$die yMin] + $dbu}]
$bpin setPlacementStatus FIRM

write_db $::env(CASE_ODB)
