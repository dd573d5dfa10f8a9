# detailed routing; r17 reached no violations in eight iterations, the bound
# only stops a run that does not converge
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# a repair of antennas after detailed routing, bounded by the router's
# violations (drt_post.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/drt_post.tcl
