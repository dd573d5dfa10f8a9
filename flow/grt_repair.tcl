# slew and capacitance again, after the antenna repair of global routing
# The flow's repair_design on the global routes runs before grt_post.tcl's
# antenna repair, whose 13,401 diodes and 1,723 jumpers (r21) left 469 pins
# over the slew limit at ss on those routes; the sign-off found 758 on the
# detailed ones. In a session on r21's global-route database, repair_design
# left 25 (clk_port's west half net, see port_tree.tcl, and scan_out[5]) and
# setup went from -0.001 to +0.161 ns at ss. With long wires cut at 1,000 um
# as well it left 24, but its 681 buffers on long wires took setup to
# -0.751 ns (TNS -3.859), so no wire length is set: scan_out[5], 4.3 mm of
# wire behind one buf_16, whose own slew meets the limit while the far
# end's is 1.93 ns, stays over.
# The repair runs in a session of its own on the written database, as that
# session did: run inside grt_post.tcl, after the antenna repair, it stopped
# r22's global route twice with EST-0104 (inconsistent parasitics state).
# The database read is the flow's (5_1_grt_flow.odb, copied by the make
# target) and the one written takes its name, 5_1_grt.odb, for the route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt_flow.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# the route stage's adjustments (grt_pre.tcl) for the incremental routes
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set start [clock seconds]
estimate_parasitics -global_routing
puts "second repair: before, [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
estimate_parasitics -global_routing
repair_design -verbose -slew_margin 20 -cap_margin 20 -match_cell_footprint
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
puts "second repair: after, [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit, [expr {[clock seconds] - $start}] s"

# the new buffers cut nets, and the nets they drive are new routes, so
# antennas are judged again and repaired as grt_post.tcl does
set nets [check_antennas]
puts "second repair: $nets antenna nets after it"
if {$nets > 0} {
  repair_antennas -iterations 2 -ratio_margin 30
  check_placement -verbose
  estimate_parasitics -global_routing
}
set nets [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "second repair: $nets antenna nets at the end, [sta::max_slew_violation_count] pins over the slew limit"
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/5_1_grt.odb
