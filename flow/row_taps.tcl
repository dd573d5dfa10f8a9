# rows cut to where cells may stand, and every row segment tapped
# The hard blockages over the sram row's band (geometry.tcl, read_registers.tcl)
# take the taps under them, but the rows they cover stayed, so the
# placement check found rows far from any tap (5.3% of them, in the north
# strip) and cells in the read-register strips over 15 um from a tap (the
# early sign-off of the one-row floorplan). Each row loses the stretch under
# a hard blockage, and a segment left without a tap within 14 um of every
# point gets taps of its own, 14 um apart as tapcell spaces them. Rows that
# no blockage cuts are left as tapcell made them.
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

# taps of each row segment; the rows that no blockage cut keep tapcell's
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set added 0
foreach row $segment_rows {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set pitch [$row getSpacing]
  # only a tap inside the segment counts: across the blockage that ends it
  # no cell or filler stands, so a tap beyond its end lies on another well
  # (r20: nine cells in the north strip's windows untapped)
  set centres {}
  if {[dict exists $taps_by_y $y]} {
    foreach centre [dict get $taps_by_y $y] {
      if {$centre >= $x0 && $centre <= $x1} {
        lappend centres $centre
      }
    }
  }
  set centres [lsort -integer $centres]
  # walk west to east; a point is covered within reach of a tap centre
  set covered $x0
  set new {}
  foreach centre [concat $centres [list [expr {$x1 + 2 * $reach + 1}]]] {
    while {$covered < $x1 && $centre - $reach > $covered} {
      # a tap whose centre lies reach east of the first uncovered point,
      # on the site grid and inside the segment
      set want [expr {min($covered + $spacing, $x1 - $tap_width / 2)}]
      set left [expr {$x0 + (($want - $tap_width / 2 - $x0) / $pitch) * $pitch}]
      set left [expr {max($x0, $left)}]
      if {$left + $tap_width > $x1} {
        break
      }
      lappend new $left
      set covered [expr {$left + $tap_width / 2 + $spacing}]
    }
    set covered [expr {max($covered, $centre + $reach)}]
  }
  foreach left $new {
    set tap [odb::dbInst_create $block $tap_master "row_tap_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $left $y
    $tap setPlacementStatus FIRM
  }
}
puts "row taps: $added taps added"
global_connect
