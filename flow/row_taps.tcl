# rows cut to where cells may stand, and every row segment tapped
# The hard blockages over the sram row's band (geometry.tcl, read_registers.tcl)
# take the taps under them, but the rows they cover stayed, so the
# placement check found rows far from any tap (5.3% of them, in the north
# strip) and cells in the read-register strips over 15 um from a tap (the
# early sign-off of the one-row floorplan). Each row loses the stretch under
# a hard blockage, and a segment left without a tap within 14 um of every
# point gets taps of its own, 14 um apart as tapcell spaces them. Every
# other row is walked too: tapcell cut the rows at the floorplan's
# blockages, and the windows that placement opened over the gaps kept row
# segments whose own taps tapcell had not placed (r21: ROW_613_3, 25.8 um
# above the sram row, had only its neighbour's taps, so its lower well had
# none and eight cells put there later were untapped). A row that tapcell
# tapped every 28 um is covered and gets nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
# a point is covered within 15 um of a tap centre, the placement check's
# distance; new taps stand 14 um from the first uncovered point
set reach [expr {round(15 * $dbu)}]
set spacing [expr {round(14 * $dbu)}]

set boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# cut the rows
set segment_rows {}
set whole_rows {}
set cut 0
set created 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set segments [list [list [$box xMin] [$box xMax]]]
  foreach blocked $boxes {
    lassign $blocked bx0 by0 bx1 by1
    if {[$box yMin] >= $by1 || [$box yMax] <= $by0} {
      continue
    }
    set kept {}
    foreach segment $segments {
      lassign $segment x0 x1
      if {$bx1 <= $x0 || $bx0 >= $x1} {
        lappend kept $segment
        continue
      }
      if {$bx0 > $x0} {
        lappend kept [list $x0 $bx0]
      }
      if {$bx1 < $x1} {
        lappend kept [list $bx1 $x1]
      }
    }
    set segments $kept
  }
  if {[llength $segments] == 1 && $segments eq [list [list [$box xMin] [$box xMax]]]} {
    lappend segment_rows $row
    lappend whole_rows $row
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set origin_x [lindex [$row getOrigin] 0]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  incr cut
  set index 0
  foreach segment $segments {
    lassign $segment x0 x1
    # whole sites of the old row's grid inside the segment
    set first [expr {$origin_x + (($x0 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($x1 - $first) / $pitch}]
    if {$sites < 1} {
      continue
    }
    lappend segment_rows [odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $sites $pitch]
    incr index
    incr created
  }
}
puts "row taps: $cut rows cut under hard blockages into $created segments"

# taps of each row and row segment. A cell has two wells: the lower half of
# its row, shared with the row below, and the upper half, shared with the row
# above. A tap of its own row serves both; a tap of a neighbouring row serves
# the well that the two rows share, so tapcell's checkerboard (each row
# tapped every 28 um, the next row 14 um out of step) covers every point.
# A point of a row that this step leaves whole is covered where its own
# row's taps, or those of both neighbours, lie within reach. A segment that
# this step cuts counts only its own taps, as in r21, whose placement check
# found none of them untapped. Only taps whose centre lies inside the row
# or segment count: across the blockage that ends a segment no cell or
# filler stands, so a tap beyond its end lies on another well (r20: nine
# cells in the north strip's windows untapped).
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set row_height [[[lindex $segment_rows 0] getSite] getHeight]

# the stretches of x0..x1 within reach of the taps at height y inside it,
# as a sorted list of disjoint intervals
proc row_taps_reach {taps_by_y y x0 x1 reach} {
  set intervals {}
  if {[dict exists $taps_by_y $y]} {
    foreach centre [lsort -integer [dict get $taps_by_y $y]] {
      if {$centre < $x0 || $centre > $x1} {
        continue
      }
      set a [expr {max($x0, $centre - $reach)}]
      set b [expr {min($x1, $centre + $reach)}]
      if {[llength $intervals] && $a <= [lindex $intervals end 1]} {
        lset intervals end 1 [expr {max($b, [lindex $intervals end 1])}]
      } else {
        lappend intervals [list $a $b]
      }
    }
  }
  return $intervals
}
proc row_taps_intersect {first second} {
  set result {}
  foreach p $first {
    foreach q $second {
      set a [expr {max([lindex $p 0], [lindex $q 0])}]
      set b [expr {min([lindex $p 1], [lindex $q 1])}]
      if {$a < $b} {
        lappend result [list $a $b]
      }
    }
  }
  return $result
}
proc row_taps_union {first second} {
  set result {}
  foreach p [lsort -integer -index 0 [concat $first $second]] {
    if {[llength $result] && [lindex $p 0] <= [lindex $result end 1]} {
      lset result end 1 [expr {max([lindex $p 1], [lindex $result end 1])}]
    } else {
      lappend result $p
    }
  }
  return $result
}

set added 0
set tapped_rows 0
foreach row $segment_rows {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set pitch [$row getSpacing]
  set own [row_taps_reach $taps_by_y $y $x0 $x1 $reach]
  if {$row in $whole_rows} {
    set below [row_taps_reach $taps_by_y [expr {$y - $row_height}] $x0 $x1 $reach]
    set above [row_taps_reach $taps_by_y [expr {$y + $row_height}] $x0 $x1 $reach]
    set covered [row_taps_union $own [row_taps_intersect $below $above]]
  } else {
    set covered $own
  }
  # the gaps between the covered stretches, each tapped from its west end,
  # a tap's centre 14 um in and the next 28 um on, on the site grid
  set gaps {}
  set from $x0
  foreach stretch [concat $covered [list [list $x1 $x1]]] {
    if {[lindex $stretch 0] > $from} {
      lappend gaps [list $from [lindex $stretch 0]]
    }
    set from [expr {max($from, [lindex $stretch 1])}]
  }
  set new {}
  foreach gap $gaps {
    lassign $gap g0 g1
    set centre [expr {$g0 + $spacing}]
    while {1} {
      set want [expr {min($centre, $x1 - $tap_width / 2)}]
      set left [expr {$x0 + (($want - $tap_width / 2 - $x0) / $pitch) * $pitch}]
      set left [expr {max($x0, $left)}]
      if {$left + $tap_width > $x1} {
        break
      }
      if {![llength $new] || [lindex $new end] != $left} {
        lappend new $left
      }
      if {$left + $tap_width / 2 + $reach >= $g1} {
        break
      }
      set centre [expr {$left + $tap_width / 2 + 2 * $spacing}]
    }
  }
  if {[llength $new]} {
    incr tapped_rows
  }
  foreach left $new {
    set tap [odb::dbInst_create $block $tap_master "row_tap_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $left $y
    $tap setPlacementStatus FIRM
  }
}
puts "row taps: $added taps added in $tapped_rows rows"
global_connect
