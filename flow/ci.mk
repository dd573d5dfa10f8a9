include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# placement for the checks of every landing, which judge constraints, macros,
# supplies, taps, scan and legality, and no slack, slew or congestion; the
# full flow judges those after its own placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = $(FLOW_DIR)/ci_resize.tcl
