# port budgets and crossings follow the built tree, so the constraints are
# read again before repair; this session reads them once, since an input delay
# with a reference pin can't be replaced
set ::clock_tree_built 1
sta::clear_sta
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement

# slew and capacitance ahead of timing, for the enable buffers and the scan
# enable leaves that the gate clones joined
log_cmd repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
