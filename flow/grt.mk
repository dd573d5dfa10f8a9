# global routing
export SRAM_ANTENNA_LEF = $(BUILD)/views/$(SRAM)_antenna.lef
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# the first pass lets global routing end with overflow, so that detailed
# routing and the sign-off judge the whole layout; the overflow is recorded
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# the repairs after global routing are left to the routed database: repair
# of the slew and capacitance limits ran at about 1,500 nets a minute there,
# over an hour for this block (runs/r15)
export SKIP_INCREMENTAL_REPAIR = 1
# antenna repair at global routing re-routed its 5,864 diodes' nets on one
# thread for over 20 minutes without finishing its first round (runs/r15);
# antennas are left to the routed database
export SKIP_ANTENNA_REPAIR = 1
