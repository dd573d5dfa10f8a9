include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# eco round on the routed layout, written as a variant of its own
export FLOW_VARIANT = eco
export ECO_ODB = $(BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base/6_final.odb
export FUNC_SDC = $(FLOW_SDC)

# antennas at no margin on the ratio: the kept wires are final, and the
# rerouted nets are judged again on their own wires after routing
export ECO_ANTENNA_MARGIN = 0
export ECO_ANTENNA_ITERATIONS = 1
export ECO_ANTENNA_ROUNDS ?= 2
# the router stops at the first pin without access point (DRT-1231), so each
# such pin costs a restart of about ten minutes
export ECO_ROUTE_RETRIES ?= 5

# setup margin over the sign-off, since split and new nets have no parasitics
# until the layout is extracted again
export ECO_SETUP_MARGIN ?= 0.1
export ECO_REPEATER_SPACING ?= 1000
export METAL_FILL_RULES = $(BUILD)/views/sky130hd_fill.json
