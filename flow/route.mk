# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(ROOT)/constraints/func.sdc $(ROOT)/constraints/func_scan.sdc
export SHIFT_SDC = $(ROOT)/constraints/shift.sdc

# global routing
export SRAM_ANTENNA_LEF = $(BUILD)/views/$(SRAM)_antenna.lef
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
# the first pass lets global routing end with overflow, so that detailed
# routing and the sign-off judge the whole layout; the overflow is recorded
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# detailed routing, bounded while the overflow stands
export DETAILED_ROUTE_END_ITERATION = 6
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
