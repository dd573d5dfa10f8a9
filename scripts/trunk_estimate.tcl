# clk_core's insertion at ss on a tree database, with placement parasitics:
# the latency summary, the clock paths of its earliest and latest sinks, and
# the trunk's nets. Used to judge a trunk change before a layout is routed.
#   PROBE_ODB   tree database (4_cts.odb)
#   PROBE_SDC   the func constraints, func.sdc and func_scan.sdc
#   SRAM_LIB    the flow's copy of the SRAM view
#   PLATFORM_DIR  the flow's sky130hd platform folder
#   PROBE_SINKS   register data pins whose clock paths are shown
foreach name {PROBE_ODB PROBE_SDC SRAM_LIB PLATFORM_DIR PROBE_SINKS} {
  if {![info exists ::env($name)]} {
    error "trunk_estimate: $name is not set"
  }
}
read_db $::env(PROBE_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
foreach sdc $::env(PROBE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks clk_core -digits 3
foreach sink $::env(PROBE_SINKS) {
  report_checks -path_delay min -to [get_pins $sink] -format full_clock_expanded \
    -fields {slew cap} -digits 3
}
foreach net [get_nets -quiet {clk_core_pin clk_core_west clk_core_east clk_core_quarter_* clk_core_slice_*}] {
  report_net -digits 3 [get_full_name $net]
}
