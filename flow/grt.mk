# global routing
export SRAM_ANTENNA_LEF = $(BUILD)/views/$(SRAM)_antenna.lef
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# the first pass lets global routing end with overflow, so that detailed
# routing and the sign-off judge the whole layout; the overflow is recorded
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# the flow repairs slew, capacitance and timing on the global routes; on the
# 40% floorplan that ran at about 1,500 nets a minute (runs/r15), on the
# one-row floorplan repair_design took 38 s on r18's global routes
export SKIP_INCREMENTAL_REPAIR = 0
# the flow's own antenna repair has no ratio margin; grt_post.tcl repairs
# with one instead
export SKIP_ANTENNA_REPAIR = 1
