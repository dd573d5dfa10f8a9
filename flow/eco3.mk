include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# third eco round on the second round's routed layout, written as a variant
# of its own (flow/eco3.tcl)
export FLOW_VARIANT = eco3
export ECO3_ODB = $(BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/eco2/6_final.odb
export ECO3_SDC = $(BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/eco2/6_1_fill.sdc
export FUNC_SDC = $(FLOW_SDC)
export METAL_FILL_RULES = $(BUILD)/views/sky130hd_fill.json
# the eco round's antenna settings (flow/eco.mk)
export ECO_ANTENNA_MARGIN = 10
export ECO_ANTENNA_ROUNDS ?= 4
# routes of the nets at the router's markers after a route that left some,
# within ECO3_MARKER_MARGIN um times the round's number, then of every
# signal net
export ECO3_MARKER_ROUNDS ?= 2
export ECO3_MARKER_MARGIN ?= 2
