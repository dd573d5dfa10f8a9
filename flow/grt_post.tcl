# after the flow's repairs on the global routes: shift-mode hold, then antennas

# shift-mode hold on the global routes
# The tree stage repaired the chain links on placement estimates (shift_hold
# step); routed wire moved them by up to a nanosecond at ss (runs/r17), so
# they are repaired again here under the shift constraints, and the func
# constraints of the stage are read back before the database is written.
# The sign-off's sdc helper keeps a record of ports with a referenced input
# delay that outlives clear_sta, so it is emptied with each new reading.
proc read_constraints {files} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1
  foreach sdc $files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

set start [clock seconds]
global_route -start_incremental
read_constraints $::env(SHIFT_SDC)
puts "shift hold before repair"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
read_constraints $::env(SHIFT_SDC)
puts "shift hold after repair, [expr {[clock seconds] - $start}] s"
report_worst_slack -min -digits 3
read_constraints $::env(RESULTS_DIR)/4_cts.sdc
puts "func after the shift repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# antenna repair
# A ratio margin of 30% leaves room for the detailed routes, which are longer
# than the global ones on the lower layers; the sram inputs take their gate
# area from the run-time lef copy (grt_pre.tcl), so their nets are judged too.
set start [clock seconds]
set before [check_antennas]
puts "antenna nets before repair: $before"
repair_antennas -iterations 5 -ratio_margin 30
set after [check_antennas]
puts "antenna nets after repair: $after, [expr {[clock seconds] - $start}] s"
check_placement -verbose
estimate_parasitics -global_routing

# slew and capacitance again, after the antennas
# The flow's repair runs before the antenna repair, whose 13,401 diodes and
# 1,723 jumpers (r21) left 469 pins over the slew limit at ss on these global
# routes, and the sign-off found 844 on the detailed ones (shift, ss). On
# r21's global routes a second repair_design took 35 s and left 25: the
# clk_port half net (port_tree.tcl) and scan_out[5], whose 4.3 mm wire from
# one buf_16 ran mostly on met1 and met2, where the driver's own slew met the
# limit and the far end's (1.93 ns) did not; so long wires are cut at
# 1,000 um as well.
set start [clock seconds]
puts "second repair: before, [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
# the incremental mode leaves the parasitics stale for the repair
# (EST-0104, which stopped r22's first global route), so they are estimated
# again inside it, as the shift repair above does
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -verbose -max_wire_length 1000 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
puts "second repair: after, [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit, [expr {[clock seconds] - $start}] s"
# the new buffers cut nets, so antennas rarely rise; any that do are repaired
set nets [check_antennas]
puts "antenna nets after the second repair: $nets"
if {$nets > 0} {
  repair_antennas -iterations 2 -ratio_margin 30
  check_placement -verbose
  estimate_parasitics -global_routing
}
set after [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "antenna nets at the end: $after; slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
