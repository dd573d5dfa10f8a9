# sram rows, logic region and port slices in microns
proc floorplan_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set master [[ord::get_db] findMaster $::env(SRAM_NAME)]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set site 0.46

  # global routing overflowed at sram top edges 2.5 and 3.6 um above a
  # multiple of 6.9 um and not at 0.8 um, so both rows move down to such an edge
  set grid 6.9
  set offset 0.8

  # table row under the north edge
  set table_channel $::env(TABLE_CHANNEL)
  set table_span [expr {4 * $width + 3 * $table_channel}]
  set table_x [expr {$x0 + $site * round(($x1 - $x0 - $table_span) / 2 / $site)}]
  set table_top [expr {$y1 - $::env(TABLE_ROW_GAP)}]
  set table_top [expr {$grid * floor(($table_top - $offset) / $grid) + $offset}]
  set table_y [expr {$table_top - $height}]

  # buffer row under the table row, its pins facing the logic region below
  set buffer_channel $::env(BUFFER_CHANNEL)
  set buffer_span [expr {6 * $width + 5 * $buffer_channel}]
  set buffer_x [expr {$x0 + $site * round(($x1 - $x0 - $buffer_span) / 2 / $site)}]
  set buffer_top [expr {$table_y - $::env(ROW_CHANNEL)}]
  set buffer_top [expr {$grid * floor(($buffer_top - $offset) / $grid) + $offset}]
  set buffer_y [expr {$buffer_top - $height}]

  dict set geometry core [list $x0 $y0 $x1 $y1]
  dict set geometry sram [list $width $height]
  dict set geometry channel [dict create buffer_row $buffer_channel table_row $table_channel]
  dict set geometry buffer_row [list $buffer_x $buffer_y [expr {$buffer_x + $buffer_span}] $buffer_top]
  dict set geometry table_row [list $table_x $table_y [expr {$table_x + $table_span}] $table_top]
  dict set geometry logic [list $x0 $y0 $x1 $buffer_y]
  dict set geometry slice [expr {($x1 - $x0) / 8}]
  return $geometry
}
