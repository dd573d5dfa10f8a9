# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and met4 straps, which stop at the srams
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}

# met5 straps across the whole width are the block's supply pins. Fed only
# at their west and east ends, they carry most of the static drop, so they
# are 10 um wide to keep the block within its 2% share.
set strap_width 10
add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing [expr {50 - $strap_width}] -pitch 100 \
  -offset 25 -extend_to_boundary

# The srams stand turned, so their met4 ring sides run east to west along
# their bottom and top edges, where met5 can reach them only by lying on them.
# One more strap across the whole width lies on the bottom VDD side and one
# on the top VSS side. The VSS and VDD sides at each edge are 3.4 um apart,
# and pdngen drops the second of two straps there even at 1.6 um, so each
# ring is reached on one side and fed through its own met3 and met4 sides.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [floorplan_geometry]
lassign [dict get $geometry core] - core_y0 - -
lassign [dict get $geometry row] - row_y0 - -
set sram [[ord::get_db] findMaster $::env(SRAM_NAME)]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach supply {vccd1 vssd1} net {VDD VSS} {
  set sides {}
  foreach mpin [[$sram findMTerm $supply] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        lappend sides [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      }
    }
  }
  set sides [lsort -real $sides]
  set side [expr {$net eq "VDD" ? [lindex $sides 0] : [lindex $sides end]}]
  set y [expr {$row_y0 + $side - $core_y0}]

  # the pitch-100 straps must clear it by the met5 spacing
  set ring_width 3.2
  set distance [expr {abs(fmod($y, 50) - 25)}]
  if {$distance < $strap_width / 2.0 + $ring_width / 2.0 + 1.6} {
    error [format "the %s ring strap at %.2f um lies %.2f um from a pitch-100 strap" $net $y $distance]
  }
  add_pdn_stripe -grid core -layer met5 -nets $net -width $ring_width -number_of_straps 1 \
    -offset [format %.3f $y] -pitch 100 -extend_to_boundary
}
add_pdn_connect -grid core -layers {met4 met5}

# srams, their met4 rings joined to the met5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
