include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# second eco round on the eco round's routed layout, written as a variant of
# its own (flow/eco2.tcl)
export FLOW_VARIANT = eco2
export ECO2_ODB = $(BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/eco/6_final.odb
export ECO2_SDC = $(BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/eco/6_1_fill.sdc
export METAL_FILL_RULES = $(BUILD)/views/sky130hd_fill.json
# the eco round's antenna settings (flow/eco.mk)
export ECO_ANTENNA_MARGIN = 10
export ECO_ANTENNA_ROUNDS ?= 4
