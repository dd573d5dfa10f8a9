# clk_core's trunk inverters, held through repair_clock_inverters
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match clk_core_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# clk_apb delay between the pin and the tree builder's first buffer: in shift
# one test clock drives all three trees, and the short apb tree came about
# 1.5 ns before clk_port and 2.05 ns before clk_core at ss; the delay brings it
# level with clk_port, and its delay cell scales over the corners about as the
# buffers of the other trees do
set apb_net [[$block findBTerm clk_apb] getNet]
set apb_loads {}
foreach iterm [$apb_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend apb_loads $iterm
  }
}
lassign [pin_spot [lindex $apb_loads 0]] pad_x pad_y
set apb_root $apb_net
set stage 0
foreach master {clkdlybuf4s50_1 clkbuf_4 clkbuf_4} {
  set apb_root [clock_stage clk_apb_pad_$stage $pad_x $pad_y $apb_root sky130_fd_sc_hd__$master]
  incr stage
}
foreach iterm $apb_loads {
  $iterm disconnect
  $iterm connect $apb_root
}

# test_mode tree
# test_mode is held by case analysis in both modes, so no repair buffers it:
# its input buffer drove twelve gates across the die with 6.9 ns of slew at
# ss (runs/r20). It gets a tree as the scan enable has (scan_stitch.tcl),
# built here since the clock-gate clones that it may reach exist only after
# the trunk: leaves of up to four loads within 400 um, a root at the input
# buffer, and repeaters every 500 um along each link.
set dbu [$block getDbUnitsPerMicron]
set test_net [input_net [port_net $block test_mode]]
set test_points {}
foreach iterm [$test_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend test_points [concat [location [$iterm getInst]] [list $iterm]]
  }
}
if {[llength $test_points] == 0} {
  error "test_mode: no loads on [$test_net getName]"
}
set ::enable_repeaters 0
set test_leaves {}
set index 0
foreach group [place_groups $test_points 4 [expr {400 * $dbu}]] {
  set buffer [enable_buffer sky130_fd_sc_hd__buf_4 test_mode_leaf_$index {*}[centre $group]]
  foreach point $group {
    enable_link $buffer [lindex $point 2] test_mode_repeater
  }
  lappend test_leaves [$buffer findITerm A]
  incr index
}
set test_driver [net_driver $test_net]
if {$test_driver ne ""} {
  lassign [location [$test_driver getInst]] root_x root_y
} else {
  set pin_box [[$block findBTerm test_mode] getBBox]
  set root_x [$pin_box xMin]
  set root_y [$pin_box yMin]
}
set test_root [enable_buffer sky130_fd_sc_hd__buf_16 test_mode_buffer $root_x $root_y]
[$test_root findITerm A] connect $test_net
foreach leaf $test_leaves {
  enable_link $test_root $leaf test_mode_repeater
}
puts "test_mode: [llength $test_points] pins, $index leaves, $::enable_repeaters repeaters"

# slew and capacitance after the tree, for the enable buffers and the scan
# enable leaves that the gate clones joined; this runs ahead of sta::clear_sta,
# since in a session that had built the tree, repair_design after clear_sta
# crashed (signal 11)
estimate_parasitics -placement
log_cmd repair_design

# port budgets and crossings follow the built tree, so the constraints are
# read again before timing repair; this session reads them once, since an
# input delay with a reference pin can't be replaced
set ::clock_tree_built 1
sta::clear_sta
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement

# the enables of a few clock-gate clones miss by about 0.6 ns behind some 10 ns
# of policer logic, and repair swings there for hundreds of iterations without
# converging, so the repair is bounded; what is left goes to the routed database
repair_timing_helper -max_iterations 300
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
