read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# the sram row and the openings beside and between its srams
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
if {[llength $boxes] != 10} {
  error "found [llength $boxes] srams, not 10"
}
set boxes [lsort -integer -index 0 $boxes]
set row_y0 [lindex $boxes 0 1]
set row_y1 [lindex $boxes 0 3]
foreach box $boxes {
  if {[lindex $box 1] != $row_y0 || [lindex $box 3] != $row_y1} {
    error "the srams are not in one row"
  }
}
set openings [list [list "west end" [$core xMin] [lindex $boxes 0 0]]]
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  set kind [expr {[lindex $left 4] eq "R90" && [lindex $right 4] eq "MXR90" ? "data" : "gap"}]
  lappend openings [list $kind [lindex $left 2] [lindex $right 0]]
}
lappend openings [list "east end" [lindex $boxes end 2] [$core xMax]]

# tracks in each opening: met2 and met4 across its width for the wires down
# it, met3 along the height of the row for the wires out of the sram pins
set tech [ord::get_db_tech]
foreach layer {met2 met3 met4} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$layer eq "met3"} {
    dict set pitch $layer [lindex [$grid getGridPatternY 0] 2]
  } else {
    dict set pitch $layer [lindex [$grid getGridPatternX 0] 2]
  }
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met4" && [$wire yMin] < $row_y0 && [$wire yMax] > $row_y0} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set capacity {}
foreach opening $openings {
  lassign $opening - x0 x1
  set met2 [expr {int(($x1 - $x0) / [dict get $pitch met2])}]
  set met4 [expr {int(($x1 - $x0) / [dict get $pitch met4])}]
  set count 0
  foreach strap $straps {
    lassign $strap strap_x0 strap_x1
    if {$strap_x1 > $x0 && $strap_x0 < $x1} {
      incr count
      incr met4 [expr {-int(ceil(($strap_x1 - $strap_x0) / double([dict get $pitch met4]))) - 1}]
    }
  }
  lappend capacity [list $met2 $met4 $count]
}
set met3 [expr {int(($row_y1 - $row_y0) / [dict get $pitch met3])}]

# a net with pins both in or over the row and under it passes down the
# opening nearest the middle of its upper pins; an sram pin counts at the
# pin, any other pin at its cell's middle
proc opening_at {openings x} {
  set best 0
  set distance inf
  set index 0
  foreach opening $openings {
    lassign $opening - x0 x1
    set gap [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $index
    }
    incr index
  }
  return $best
}

set demand [lrepeat [llength $openings] 0]
set faces [lrepeat [llength $openings] 0]
set crossing 0
set margin [expr {round(1.0 * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set upper {}
  set lower 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {$y > $row_y0 + $margin} {
        set index [opening_at $openings $x]
        lset faces $index [expr {[lindex $faces $index] + 1}]
      }
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$y > $row_y0 + $margin} {
      lappend upper $x
    } else {
      incr lower
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > $row_y0 + $margin} {
        lappend upper [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        incr lower
      }
    }
  }
  if {[llength $upper] == 0 || $lower == 0} {
    continue
  }
  incr crossing
  set index [opening_at $openings [expr {([tcl::mathfunc::min {*}$upper] + [tcl::mathfunc::max {*}$upper]) / 2}]]
  lset demand $index [expr {[lindex $demand $index] + 1}]
}

puts "nets down the openings of the sram row: $crossing"
puts [format "%-3s %-9s %8s %6s %6s %6s %7s %6s %6s %6s" "" opening width nets met2 met4 straps use pins met3]
set index 0
set over 0
foreach opening $openings nets $demand tracks $capacity pins $faces {
  lassign $opening kind x0 x1
  lassign $tracks met2 met4 count
  set use [expr {100.0 * $nets / ($met2 + $met4)}]
  puts [format "%-3d %-9s %7.1fum %6d %6d %6d %7d %5.1f%% %6d %6d" $index $kind [expr {($x1 - $x0) / $dbu}] \
    $nets $met2 $met4 $count $use $pins $met3]
  if {$nets > $met2 + $met4 || $pins > $met3} {
    incr over
  }
  incr index
}

# each net is counted at its nearest opening, so an opening over its tracks
# shows where global routing must detour, which its overflow map then judges
if {$over} {
  puts "row crossings: $over openings have more nets than tracks at the nearest-opening count"
}
