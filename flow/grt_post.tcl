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
set after [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "antenna nets after repair: $after, [expr {[clock seconds] - $start}] s"
check_placement -verbose
estimate_parasitics -global_routing

# slew and capacitance are repaired again after the antennas by
# flow/grt_repair.tcl, in a session of its own on the written database
