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

# the buffer banks in the west three pairs, and the flow tables' four
# (configuration, schedule and state) together at the east end
set order {}
for {set bank 0} {$bank < 6} {incr bank} {
  lappend order "*u_buf_ram$bank/*"
}
lappend order *u_cfg_ram_lo/* *u_cfg_ram_hi/* *u_sched_ram/* *u_state_ram/*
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

# The row's band and the strip above it are blocked whole for global
# placement. The read registers and the port 1 ties are put beside their pins
# afterwards, and the blockages then leave room for them.
row_blockages $geometry 0 {}
