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
# SRAM inputs farther than this from their driver get a buffer beside the
# pin (flow/eco_util.tcl, sram_pin_buffers)
export ECO_SRAM_REACH ?= 50
# the round's nets are cut until none reaches farther than this from its
# driver (cap_new_nets); r32's new nets of 680 to 979 um carried 30 to 48
# diodes each
export ECO_NEW_NET_LONGEST ?= 500
export METAL_FILL_RULES = $(BUILD)/views/sky130hd_fill.json
# delay cells at clock pins, shortest first (flow/eco_util.tcl,
# port_window_cells and useful_skew)
export ECO_DELAY_CELLS ?= sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
# the test clock's port registers lie within this of their mean in shift
# (the sign-off's 1.2 ns); those earlier than the mean less it plus the
# margin get a delay cell. The margin is 0.25 ns and the 0.13 ns by which
# the sign-off's early-derated arrival of r33's earliest port register lay
# under its latest arrival at ss
export ECO_PORT_WINDOW ?= 1.2
export ECO_PORT_WINDOW_MARGIN ?= 0.4
# useful skew brings setup misses to this slack in the round's own timing,
# whose estimate was 0.08 ns worse than the sign-off's in r33 (-0.186
# against -0.107)
export ECO_SKEW_TARGET ?= 0.1
# base nets longer than ECO_NEW_NET_LONGEST whose slowest sink is over this
# slew at ss are cut too, since the round's route session routes them again
# (flow/eco_util.tcl, slow_long_nets): on r33's layout 332 nets of 1,449
# over 500 um, against 173 over 0.6 ns and 11 pins over the limit of 0.75
export ECO_SLOW_NET_SLEW ?= 0.55
# which SRAM inputs get a pin buffer: the round's own nets (round) or every
# SRAM input (all), and whether the long base nets above are cut (1) or not
# (0). With all and 1 (r34 to r36: 446 pin buffers, 390 base nets cut) the
# route session stalled at 20 violations, shorts on met1 and met2 at the
# south-west corner of u_cfg_ram_hi, where cut base nets of 900 to 1,000 um
# turn into the channel to pin buffers beside the SRAMs' data pins; with
# round and 0 (r33: 56 pin buffers) it routed to none
export ECO_SRAM_PIN_NETS ?= round
export ECO_CUT_SLOW_BASE_NETS ?= 0
