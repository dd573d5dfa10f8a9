source [file join [file dirname [info script]] geometry.tcl]
set geometry [floorplan_geometry]
lassign [dict get $geometry sram] width height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffer srams west to east in bank order, the table srams by name
set buffer {}
set table {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  if {[string match *u_frame_buffer* [$inst getName]]} {
    lappend buffer [$inst getName]
  } else {
    lappend table [$inst getName]
  }
}
if {[llength $buffer] != 6 || [llength $table] != 4} {
  error "expected six buffer and four table srams, found [llength $buffer] and [llength $table]"
}

foreach row {buffer_row table_row} names [list [lsort -dictionary $buffer] [lsort -dictionary $table]] {
  lassign [dict get $geometry $row] x y - top
  set channel [dict get $geometry channel $row]
  set previous ""
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM

    # a soft blockage keeps the placer from filling the channel, whose mouths
    # then overflow in global routing
    if {$previous ne ""} {
      set blockage [odb::dbBlockage_create $block \
        [expr {round(($x - $channel) * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($x * $dbu)}] [expr {round($top * $dbu)}]]
      $blockage setSoft
    }
    set previous $name
    set x [expr {$x + $width + $channel}]
  }
}

# nothing over the buffer row's span talks to the logic region but across a
# buffer sram or down a channel, and the placer sees no obstacle in an sram.
# That span is closed up to the north edge, except the table srams'
# read-register strips and the strip over the table row, which keeps the ties
# of port 1. The legalizer ignores soft blockages (placement repair put 329
# buffers into the soft-blocked channel between the rows), and the tap cells
# under a hard blockage fail the placement check, so the rows there are cut.
lassign [dict get $geometry table_row] table_x0 table_y0 table_x1 table_y1
lassign [dict get $geometry buffer_row] buffer_x0 - buffer_x1 buffer_y1
lassign [dict get $geometry core] - core_y0 - core_y1
set closed {}

# corners over the buffer row
lappend closed [list $buffer_x0 $buffer_y1 $table_x0 $core_y1]
lappend closed [list $table_x1 $buffer_y1 $buffer_x1 $core_y1]
set blockage [odb::dbBlockage_create $block \
  [expr {round($table_x0 * $dbu)}] [expr {round($table_y1 * $dbu)}] \
  [expr {round($table_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
$blockage setSoft

# read-register strips, three full rows under each table sram's dout0 pins
set row_height 2.72
set strip_y [expr {$core_y0 + $row_height * (floor(($table_y0 - $core_y0) / $row_height) - 3)}]
lappend closed [list $table_x0 $buffer_y1 $table_x1 $strip_y]
set x $table_x0
foreach name [lsort -dictionary $table] {
  set xs {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[string match dout0* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] - pin_x -
      lappend xs [expr {$pin_x / double($dbu)}]
    }
  }
  lappend closed [list $x $strip_y [expr {[tcl::mathfunc::min {*}$xs] - 6}] $table_y0]
  set x [expr {[tcl::mathfunc::max {*}$xs] + 6}]
}
lappend closed [list $x $strip_y $table_x1 $table_y0]

# split each row around the closed areas it touches, on whole sites
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach area $closed {
    lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend spans [list $x0 $x1]
    }
  }
  if {$spans eq ""} {
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set end [expr {$row_x + [$row getSiteCount] * $step}]
  set pieces {}
  set start $row_x
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr {$row_x + ($x0 - $row_x) / $step * $step}]
    set x1 [expr {$row_x + ($x1 - $row_x + $step - 1) / $step * $step}]
    if {$x0 > $start} {
      lappend pieces [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $end} {
    lappend pieces [list $start $end]
  }
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    odb::dbRow_create $block ${name}_$index $site $x0 $row_y $orient HORIZONTAL [expr {($x1 - $x0) / $step}] $step
    incr index
  }
}
