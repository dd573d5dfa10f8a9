source [file join [file dirname [info script]] geometry.tcl]
set geometry [floorplan_geometry]
lassign [dict get $geometry sram] width height
lassign [dict get $geometry row] row_x0 row_y0 row_x1 row_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# srams by name
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    dict set srams [string map {\\ {}} [$inst getName]] [$inst getName]
  }
}
proc sram_named {srams pattern} {
  set found [lsearch -all -inline -glob [dict keys $srams] $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] srams match $pattern"
  }
  return [dict get $srams [lindex $found 0]]
}

# the configuration pair at the west end, the buffer banks in the middle
# three pairs and the schedule and state pair at the east end
set order {*u_cfg_ram_lo/* *u_cfg_ram_hi/*}
for {set bank 0} {$bank < 6} {incr bank} {
  lappend order "*u_buf_ram$bank/*"
}
lappend order *u_sched_ram/* *u_state_ram/*
if {[dict size $srams] != 10} {
  error "expected ten srams, found [dict size $srams]"
}

foreach pattern $order slot [dict get $geometry slots] {
  lassign $slot x y orientation
  # place_macro checks the core bounds with the unturned outline, so the
  # location is set directly
  set inst [$block findInst [sram_named $srams $pattern]]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error "[$inst getName] is not at its slot"
  }
}

# Hard blockages over the gaps between pairs and over each data channel but
# for a strip along either sram for its read registers. Repair buffers and
# logic placed there joined channels straight across the srams, where
# global routing has no capacity, and soft blockages did not keep them out.
set strip 20
set slots [dict get $geometry slots]
foreach left [lrange $slots 0 end-1] right [lrange $slots 1 end] {
  set x0 [expr {[lindex $left 0] + $width}]
  set x1 [lindex $right 0]
  if {[lindex $left 2] eq "R90"} {
    set x0 [expr {$x0 + $strip}]
    set x1 [expr {$x1 - $strip}]
  }
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($row_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($row_top * $dbu)}]
}
