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
