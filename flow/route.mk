# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(ROOT)/constraints/func.sdc $(ROOT)/constraints/func_scan.sdc
export SHIFT_SDC = $(ROOT)/constraints/shift.sdc

# global routing
export SRAM_ANTENNA_LEF = $(BUILD)/views/$(SRAM)_antenna.lef
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
