# detailed routing, bounded while the global-routing overflow stands
export DETAILED_ROUTE_END_ITERATION = 8
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
