# sram row, its channels and the port slices in microns
proc floorplan_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set site 0.46

  # the srams stand a quarter turn from R0, so the master's height is their width
  set master [[ord::get_db] findMaster $::env(SRAM_NAME)]
  set width [expr {[$master getHeight] / double($dbu)}]
  set height [expr {[$master getWidth] / double($dbu)}]

  # each pair shares a data channel between its port 0 edges, and pairs are
  # apart by a gap where port 1 is tied off
  set channel 100.28
  set gap 30.36
  set pair [expr {2 * $width + $channel}]
  set span [expr {5 * $pair + 4 * $gap}]
  set row_x0 [expr {$x0 + $site * round(($x1 - $x0 - $span) / 2 / $site)}]

  # global routing overflowed at sram top edges 2.5 and 3.6 um above a
  # multiple of 6.9 um and not at 0.8 um
  set grid 6.9
  set offset 0.8
  set top [expr {$y1 - $::env(SRAM_ROW_GAP)}]
  set top [expr {$grid * floor(($top - $offset) / $grid) + $offset}]
  set row_y0 [expr {$top - $height}]

  # slots west to east, each pair's west sram with port 0 data east (R90)
  # and its east sram with port 0 data west (MXR90), address pins south
  set slots {}
  for {set index 0} {$index < 5} {incr index} {
    set x [expr {$row_x0 + $index * ($pair + $gap)}]
    lappend slots [list $x $row_y0 R90] [list [expr {$x + $width + $channel}] $row_y0 MXR90]
  }

  dict set geometry core [list $x0 $y0 $x1 $y1]
  dict set geometry sram [list $width $height]
  dict set geometry channel $channel
  dict set geometry gap $gap
  dict set geometry row [list $row_x0 $row_y0 [expr {$row_x0 + $span}] $top]
  dict set geometry slots $slots
  dict set geometry logic_middle [expr {($y0 + $row_y0) / 2}]
  dict set geometry slice [expr {($x1 - $x0) / 8}]
  return $geometry
}

# Hard blockages over the sram row's band and the strip above it. Cells there
# join their neighbours straight across an sram, where global routing has no
# capacity, and soft blockages did not keep them out. The data channels are
# blocked but for a strip of the given width along either sram, and the north
# strip but for the given windows {x0 x1}.
proc row_blockages {geometry strip windows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get $geometry sram] width
  lassign [dict get $geometry row] row_x0 row_y0 row_x1 row_top
  lassign [dict get $geometry core] - - - core_top
  set boxes {}

  # gaps and channels
  set slots [dict get $geometry slots]
  foreach left [lrange $slots 0 end-1] right [lrange $slots 1 end] {
    set x0 [expr {[lindex $left 0] + $width}]
    set x1 [lindex $right 0]
    if {[lindex $left 2] eq "R90"} {
      set x0 [expr {$x0 + $strip}]
      set x1 [expr {$x1 - $strip}]
    }
    lappend boxes [list $x0 $row_y0 $x1 $row_top]
  }

  # north strip over the row, open only where the port 1 ties stand
  set x0 $row_x0
  foreach window [lsort -real -index 0 $windows] {
    lassign $window west east
    if {$west > $x0} {
      lappend boxes [list $x0 $row_top $west $core_top]
    }
    set x0 [expr {max($x0, $east)}]
  }
  if {$x0 < $row_x1} {
    lappend boxes [list $x0 $row_top $row_x1 $core_top]
  }

  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
  return [llength $boxes]
}
