read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# the global router's layer adjustments, which take their share of each track
set adjustments {}
set hook [open [file join [file dirname [info script]] grt_pre.tcl]]
foreach line [split [read $hook] \n] {
  if {[regexp {^\s*set_global_routing_layer_adjustment\s+(met\d)\s+([0-9.]+)} $line -> layer value]} {
    dict set adjustments $layer $value
  }
}
close $hook
foreach layer {met2 met3 met4} {
  if {![dict exists $adjustments $layer]} {
    error "no layer adjustment for $layer in grt_pre.tcl"
  }
}

# track pitches in microns
set pitch {}
foreach {layer direction} {met2 x met3 y met4 x} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    error "no track grid on $layer"
  }
  set pattern [expr {$direction eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  dict set pitch $layer [expr {[lindex $pattern 2] / $dbu}]
}

# sram rows
set rows {buffer {} table {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[string match *u_frame_buffer* [$inst getName]] ? "buffer" : "table"}]
  dict lappend rows $row [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
}
foreach {row count} {buffer 6 table 4} {
  if {[llength [dict get $rows $row]] != $count} {
    error "found [llength [dict get $rows $row]] $row srams, not $count"
  }
  dict set rows $row [lsort -real -index 0 [dict get $rows $row]]
}
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
lassign [lindex [dict get $rows buffer] 0] - buffer_y0 - buffer_y1
lassign [lindex [dict get $rows table] 0] - table_y0 - table_y1
if {$table_y0 < $buffer_y1} {
  error "the table row is not above the buffer row"
}

# met4 straps that run through a row
proc straps {y0 y1} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met4" \
            && [$wire yMin] / $::dbu < $y0 && [$wire yMax] / $::dbu > $y1} {
          lappend found [list [expr {[$wire xMin] / $::dbu}] [expr {[$wire xMax] / $::dbu}]]
        }
      }
    }
  }
  return $found
}

# openings of a row: both ends and the channels between its srams, with
# their met2 and met4 tracks less those under the straps, after adjustment
proc openings {boxes y0 y1} {
  set edges [list $::core_x0]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  lappend edges $::core_x1
  set straps [straps $y0 $y1]
  set result {}
  foreach {x0 x1} $edges {
    set met2 [expr {int(($x1 - $x0) / [dict get $::pitch met2])}]
    set met4 [expr {int(($x1 - $x0) / [dict get $::pitch met4])}]
    set strap_tracks 0
    foreach strap $straps {
      lassign $strap strap_x0 strap_x1
      if {$strap_x1 > $x0 && $strap_x0 < $x1} {
        incr strap_tracks [expr {int(ceil(($strap_x1 - $strap_x0) / [dict get $::pitch met4])) + 1}]
      }
    }
    set met4 [expr {$met4 - $strap_tracks}]
    set tracks [expr {int($met2 * (1 - [dict get $::adjustments met2]) + $met4 * (1 - [dict get $::adjustments met4]))}]
    lappend result [list $x0 $x1 $met2 $met4 $tracks]
  }
  return $result
}

proc nearest {openings x} {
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
  return $best
}

set buffer_openings [openings [dict get $rows buffer] $buffer_y0 $buffer_y1]
set table_openings [openings [dict get $rows table] $table_y0 $table_y1]

# pins of every signal net, an sram pin at its own place and marked
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list [expr {$x / $dbu}] [expr {$y / $dbu}] [[[$iterm getInst] getMaster] isBlock]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 0]
    }
  }
  if {[llength $points] > 1} {
    lappend pins $points
  }
}

# a net crosses a row when it has pins under and over it, and is counted at
# the opening nearest the middle of its pins; a net to an sram's west edge
# pins (address, select, clock) is counted in the opening those pins face
proc side_opening {openings y0 y1 x y} {
  if {$y <= $y0 || $y >= $y1} {
    return -1
  }
  set index 0
  foreach opening $openings {
    lassign $opening x0 x1
    if {$x >= $x0 - 1 && $x <= $x1 + 1} {
      return $index
    }
    incr index
  }
  return -1
}

set buffer_demand [lrepeat [llength $buffer_openings] 0]
set table_demand [lrepeat [llength $table_openings] 0]
set spans {}
foreach points $pins {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set band {}
  foreach point $points {
    lassign $point point_x point_y
    if {$point_y >= $buffer_y1 - 1 && $point_y <= $table_y0 + 1} {
      lappend band $point_x
    }
  }
  set sides {}
  foreach point $points {
    lassign $point point_x point_y sram
    if {!$sram} {
      continue
    }
    set index [side_opening $buffer_openings $buffer_y0 $buffer_y1 $point_x $point_y]
    if {$index >= 0 && $index ni $sides} {
      lappend sides $index
      lset buffer_demand $index [expr {[lindex $buffer_demand $index] + 1}]
    }
  }
  foreach point $points {
    lassign $point point_x point_y sram
    if {!$sram} {
      continue
    }
    set index [side_opening $table_openings $table_y0 $table_y1 $point_x $point_y]
    if {$index >= 0} {
      lset table_demand $index [expr {[lindex $table_demand $index] + 1}]
      break
    }
  }
  if {$low < $buffer_y0 && $high > $buffer_y1 && [llength $sides] == 0} {
    set index [nearest $buffer_openings $x]
    lset buffer_demand $index [expr {[lindex $buffer_demand $index] + 1}]
    if {[llength $band]} {
      lassign [lindex $buffer_openings $index] x0 x1
      lappend band [expr {($x0 + $x1) / 2}]
    }
  }
  if {$low < $table_y0 && $high > $table_y1} {
    set index [nearest $table_openings $x]
    lset table_demand $index [expr {[lindex $table_demand $index] + 1}]
    if {[llength $band]} {
      lassign [lindex $table_openings $index] x0 x1
      lappend band [expr {($x0 + $x1) / 2}]
    }
  }

  # the part of a net along the channel between the rows runs from its pins
  # in the channel to the openings it leaves by
  if {[llength $band] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$band] [tcl::mathfunc::max {*}$band]]
  }
}

set over 0
puts [format "%-6s %-9s %9s %9s %7s %6s %6s %7s %6s %6s" row opening x0 x1 width met2 met4 tracks nets use]
foreach row {buffer table} openings [list $buffer_openings $table_openings] demand [list $buffer_demand $table_demand] {
  set last [expr {[llength $openings] - 1}]
  set index 0
  foreach opening $openings nets $demand {
    lassign $opening x0 x1 met2 met4 tracks
    set name [expr {$index == 0 ? "west end" : ($index == $last ? "east end" : "channel $index")}]
    puts [format "%-6s %-9s %9.1f %9.1f %7.1f %6d %6d %7d %6d %5.1f%%" $row $name $x0 $x1 \
      [expr {$x1 - $x0}] $met2 $met4 $tracks $nets [expr {100.0 * $nets / max(1, $tracks)}]]
    if {$nets > $tracks} {
      incr over
    }
    incr index
  }
  puts [format "%-6s all openings: %d nets" $row [tcl::mathop::+ {*}$demand]]
}

# along the channel between the rows, the nets over each cut every 5 um
# against its met3 tracks; met1 is left to the cells placed there
set height [expr {$table_y0 - $buffer_y1}]
set met3 [expr {int($height / [dict get $pitch met3])}]
set tracks [expr {int($met3 * (1 - [dict get $adjustments met3]))}]
set worst 0
set worst_x 0
set row_x0 [lindex [dict get $rows buffer] 0 0]
set row_x1 [lindex [dict get $rows buffer] end 2]
for {set x $row_x0} {$x <= $row_x1} {set x [expr {$x + 5}]} {
  set nets 0
  foreach span $spans {
    if {[lindex $span 0] <= $x && [lindex $span 1] >= $x} {
      incr nets
    }
  }
  if {$nets > $worst} {
    set worst $nets
    set worst_x $x
  }
}
puts [format "between the rows: %.1f um, %d met3 tracks, %d after adjustment, %d nets along it, worst cut %d nets at x %.0f um, %.1f%%" \
  $height $met3 $tracks [llength $spans] $worst $worst_x [expr {100.0 * $worst / max(1, $tracks)}]]
if {$worst > $tracks} {
  incr over
}

# each net is counted at its nearest opening, so an opening over its tracks
# shows where global routing must detour, which its overflow map then judges
if {$over} {
  puts "row crossings: $over openings have more nets than tracks at the nearest-opening count"
}
