source [file join [file dirname [info script]] geometry.tcl]
set geometry [floorplan_geometry]
lassign [dict get $geometry core] x0 y0 x1 y1
lassign [dict get $geometry row] row_x0 - row_x1 -
set slice [dict get $geometry slice]
set middle [expr {($x0 + $x1) / 2}]
set clear 20

# rmii, each port under its slice
for {set port 0} {$port < 8} {incr port} {
  set names {}
  foreach bus {rmii_rxd rmii_txd} {
    lappend names "$bus\[[expr {2 * $port}]\]" "$bus\[[expr {2 * $port + 1}]\]"
  }
  lappend names "rmii_crs_dv\[$port\]" "rmii_rx_er\[$port\]" "rmii_tx_en\[$port\]"
  set west [expr {$x0 + $port * $slice + $clear}]
  set east [expr {$x0 + ($port + 1) * $slice - $clear}]
  set_io_pin_constraint -pin_names $names -region bottom:$west-$east
}

# port clock and reset in the middle of the south edge
set_io_pin_constraint -pin_names {clk_port rst_port_n} \
  -region bottom:[expr {$middle - $clear}]-[expr {$middle + $clear}]

# core clock and reset over the middle data channel, down which the trunk runs
set_io_pin_constraint -pin_names {clk_core rst_core_n} \
  -region top:[expr {$middle - $clear}]-[expr {$middle + $clear}]

# host streams north west of the sram row, apb with its clock and reset north
# east of it; the ends are narrow, so these pins stand 1 um apart and close
# to the corners
set end_clear 10
set host [lmap port [get_ports host_*] {get_name $port}]
set_io_pin_constraint -pin_names $host -region top:[expr {$x0 + $end_clear}]-[expr {$row_x0 - $end_clear}]
set apb [concat [lmap port [get_ports apb_*] {get_name $port}] clk_apb rst_apb_n]
set_io_pin_constraint -pin_names $apb -region top:[expr {$row_x1 + $end_clear}]-[expr {$x1 - $end_clear}]

# test ports on the west edge
set test [lmap port [get_ports {test_mode scan_en scan_in* scan_out*}] {get_name $port}]
set_io_pin_constraint -pin_names $test -region left:*

place_pins -hor_layers met3 -ver_layers met2 -min_distance 1

# later stages place pins again unless they are fixed
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
