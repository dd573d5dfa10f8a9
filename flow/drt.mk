# detailed routing; r17 reached no violations in eight iterations, the bound
# only stops a run that does not converge
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
