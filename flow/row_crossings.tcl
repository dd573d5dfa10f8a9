read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# the buffer row and the openings beside and between its srams
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match *u_frame_buffer* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] != 6} {
  error "found [llength $boxes] buffer srams, not 6"
}
set boxes [lsort -integer -index 0 $boxes]
set row_y0 [lindex $boxes 0 1]
set row_y1 [lindex $boxes 0 3]
set openings [list [list [$core xMin] [lindex $boxes 0 0]]]
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  lappend openings [list [lindex $left 2] [lindex $right 0]]
}
lappend openings [list [lindex $boxes end 2] [$core xMax]]

# vertical tracks in each opening, less the supply straps that run through it
set tracks {}
foreach layer {met2 met4} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lappend tracks $layer [lindex [$grid getGridPatternX 0] 2]
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met4" && [$wire yMin] < $row_y0 && [$wire yMax] >= $row_y0} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set capacity {}
foreach opening $openings {
  lassign $opening x0 x1
  set count 0
  dict for {layer pitch} $tracks {
    set count [expr {$count + ($x1 - $x0) / $pitch}]
  }
  foreach strap $straps {
    lassign $strap strap_x0 strap_x1
    if {$strap_x1 > $x0 && $strap_x0 < $x1} {
      set count [expr {$count - int(ceil(($strap_x1 - $strap_x0) / double([dict get $tracks met4]))) - 1}]
    }
  }
  lappend capacity $count
}

# nets with pins both under and over the row, each taken through the
# opening nearest the middle of its pins
set demand [lrepeat [llength $openings] 0]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set ys {}
  set xs {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $ys] < 2 || [tcl::mathfunc::min {*}$ys] >= $row_y0 || [tcl::mathfunc::max {*}$ys] <= $row_y1} {
    continue
  }
  incr crossing
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set best 0
  set distance inf
  set index 0
  foreach opening $openings {
    lassign $opening x0 x1
    set gap [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $index
    }
    incr index
  }
  lset demand $best [expr {[lindex $demand $best] + 1}]
}

puts "nets across the buffer row: $crossing"
puts [format "%-8s %10s %8s %8s %6s" opening width nets tracks use]
set index 0
set over 0
foreach opening $openings nets $demand tracks_free $capacity {
  lassign $opening x0 x1
  set use [expr {100.0 * $nets / $tracks_free}]
  puts [format "%-8s %8.1fum %8d %8d %5.1f%%" $index [expr {($x1 - $x0) / $dbu}] $nets $tracks_free $use]
  if {$nets > $tracks_free} {
    incr over
  }
  incr index
}
set all [expr {[tcl::mathop::+ {*}$capacity]}]
puts [format "all openings: %d nets on %d tracks, %.1f%%" $crossing $all [expr {100.0 * $crossing / $all}]]

# each net is counted at its nearest opening, so an opening over its tracks
# shows where global routing must detour to the wide gaps at the row's ends,
# which its overflow map then judges
if {$over} {
  puts "row crossings: $over openings have more nets than tracks at the nearest-opening count"
}
