# core size from the cells, counted as their scan twins, and the srams; the
# scan swap gives a flop with reset the twin with both outputs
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

set core_area [expr {$area * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]
set row 2.72
set site 0.46
set height [expr {$row * round(sqrt($core_area / $::env(FLOORPLAN_ASPECT)) / $row)}]
set width [expr {$site * round($core_area / $height / $site)}]
set margin_x [expr {$site * round($::env(FLOORPLAN_MARGIN) / $site)}]
set margin_y [expr {$row * round($::env(FLOORPLAN_MARGIN) / $row)}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "cells and srams %.0f um2, core %.2f x %.2f um" $area $width $height]
