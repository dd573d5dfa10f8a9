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

# the channel between the rows and the strip over the table row take no
# logic but the table srams' read registers, which get a strip under their
# dout0 pins. Logic placed between the rows talks to the logic region
# straight across the buffer srams, and its wires overflowed over them.
lassign [dict get $geometry table_row] table_x0 table_y0 table_x1 table_y1
lassign [dict get $geometry buffer_row] - - - buffer_y1
lassign [dict get $geometry core] - - - core_y1
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

set strip 20
soft_blockage $table_x0 $table_y1 $table_x1 $core_y1
soft_blockage $table_x0 $buffer_y1 $table_x1 [expr {$table_y0 - $strip}]
set x $table_x0
foreach name [lsort -dictionary $table] {
  set xs {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[string match dout0* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] - pin_x -
      lappend xs [expr {$pin_x / double($dbu)}]
    }
  }
  soft_blockage $x [expr {$table_y0 - $strip}] [expr {[tcl::mathfunc::min {*}$xs] - 6}] $table_y0
  set x [expr {[tcl::mathfunc::max {*}$xs] + 6}]
}
soft_blockage $x [expr {$table_y0 - $strip}] $table_x1 $table_y0
