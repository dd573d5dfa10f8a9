include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# eco round on the routed layout, written as a variant of its own
export FLOW_VARIANT = eco
export ECO_ODB = $(BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base/6_final.odb
export FUNC_SDC = $(FLOW_SDC)

# antennas at a small margin on the ratio, so that a net repaired in one
# round keeps within the rule on its new wires in the next; r24's two rounds
# at no margin went from 250 nets to 15 to 5, so four rounds are allowed and
# the loop ends at the first round with nothing to repair
export ECO_ANTENNA_MARGIN = 10
export ECO_ANTENNA_ITERATIONS = 1
export ECO_ANTENNA_ROUNDS ?= 4
# the router stops at the first pin without access point (DRT-1231), so each
# such pin costs a restart of about ten minutes
export ECO_ROUTE_RETRIES ?= 5

# setup margin over the sign-off, since split and new nets have no parasitics
# until the layout is extracted again: r24's round estimated +0.005 ns at
# a margin of 0.1 and was -0.155 ns once extracted, so the margin is the
# route stage's 0.3
export ECO_SETUP_MARGIN ?= 0.3
export ECO_REPEATER_SPACING ?= 1000
# nets over the slew limit shorter than this to their farthest sink are not cut
export ECO_SPLIT_SHORTEST ?= 200
# wire capacitance per um of a new net's bounding box (flow/eco_util.tcl,
# new_net_loads): r30's 0.196 fF/um of routed wire at ss, and a fourth more
# for the route's length over the box
export ECO_WIRE_CAP ?= 0.00025
# SRAM inputs farther than this from their driver, on nets that the round
# made, get a buffer beside the pin (flow/eco_util.tcl, sram_pin_buffers)
export ECO_SRAM_REACH ?= 50
# the round's nets are cut until none reaches farther than this from its
# driver (cap_new_nets); r32's new nets of 680 to 979 um carried 30 to 48
# diodes each
export ECO_NEW_NET_LONGEST ?= 500
export METAL_FILL_RULES = $(BUILD)/views/sky130hd_fill.json
