include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# eco round on the routed layout, written as a variant of its own
export FLOW_VARIANT = eco
export ECO_ODB = $(BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base/6_final.odb
export FUNC_SDC = $(FLOW_SDC)

# antennas as the routed layout's notes give them: a 30% margin on the
# ratio, and one more repair and route after detailed routing
export ECO_ANTENNA_MARGIN = 30
export ECO_ANTENNA_ITERATIONS = 1
export ECO_ANTENNA_ROUNDS ?= 1
