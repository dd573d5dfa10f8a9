# utilization of the fixed core, counting each cell as its scan twin and the
# srams; the scan swap gives a flop with reset the twin with both outputs
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [string map {__dfrtp __sdfrbp __df __sdf} [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "cells and srams %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {100 * $area / $core_area}]]
