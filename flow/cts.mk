# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(ROOT)/constraints/func.sdc $(ROOT)/constraints/func_scan.sdc
export SHIFT_SDC = $(ROOT)/constraints/shift.sdc

# height of the port band along the south edge, where the clk_port tree runs
export SOUTH_BAND = 330
