source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

source [file join [file dirname [info script]] eco_util.tcl]

# design and the sign-off's parasitics
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    set cell_lib [lindex $::env([string toupper $corner]_LIB_FILES) 0]
    if {![regexp {__([A-Za-z0-9_]+)\.lib$} $cell_lib - extraction_corner]} {
      error "no corner name in $cell_lib"
    }
    set spef $::env(ECO_SPEF_DIR)/$extraction_corner.spef
    if {![file readable $spef]} {
      error "no parasitics for $corner: $spef"
    }
    read_spef -corner $corner $spef
  }
}

step_done "read"

# record of placement and connectivity
set block [ord::get_db_block]
remove_fillers
set placed_before [placement_state]
set pins_before [net_connections]
step_done "snapshot"

# the incremental global route starts before the first change, so that
# every net made from here on gets guides; r30's clk_port_pin_tree, made
# before the start, got none and the route session left it open
# the adjustments of the route stage (grt_pre.tcl)
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
global_route -start_incremental
step_done "grt start"

# clock pins
# clk_core's port driver took 0.45 ns into the 132 fF of its channel at ss,
# and the roots a slow edge from it, so a buffer at the pin drives the
# channel. The tree stage places that buffer since 9458500 (the trunk's
# clk_core_pin_buffer), and clock_pin_buffer then leaves it; it is added
# here only on a layout built before. A weak buffer at clk_port's pin delays its tree by about 0.4 ns,
# since in shift its port registers came 1.6 ns before the mean of all port
# registers, against the 1.2 ns allowed.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {port master edge} {clk_core sky130_fd_sc_hd__clkbuf_16 top clk_port sky130_fd_sc_hd__clkbuf_1 bottom} {
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {$edge eq "top" ? [$core yMax] / $dbu - 5 : [$core yMin] / $dbu + 5}]
  clock_pin_buffer $port $master $x $y
}
step_done "clock pins"

# modes
# clear_sta drops the parasitics with the constraints, so a change of mode
# reads them again; nets that the repairs split or added then go without.
# The sign-off's sdc helper refuses a second input delay on a port that had
# one with a reference pin, and its record of them outlives clear_sta.
proc read_mode {mode} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_parasitics
  report_parasitic_annotation
  set ::clock_tree_built 1
  foreach sdc $::env([string toupper $mode]_SDC) {
    read_sdc $sdc
  }
  new_net_loads $::pins_before
  clock_pin_loads $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
  set ::mode $mode
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set wns [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene min]
    puts [format "eco: hold  %-6s %-5s %-6s wns %s tns %s" $label $::mode $corner \
      [sta::format_time $wns 3] [sta::format_time $tns 3]]
  }
  set slow [sta::find_scene [lindex $::env(CORNERS) 0]]
  puts [format "eco: setup %-6s %-5s %-6s wns %s tns %s" $label $::mode [lindex $::env(CORNERS) 0] \
    [sta::format_time [sta::worst_slack_scene $slow max] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]]
}

proc report_limits {label} {
  puts "eco: limits $label $::mode slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
}

# the shift mode is read first, so that func stays loaded for the repairs
read_mode shift
report_slack before
# the test clock's port registers into their window, before the repairs so
# that hold repair in both modes sees the delay cells
port_window_cells $::env(ECO_PORT_WINDOW) $::env(ECO_PORT_WINDOW_MARGIN) $::env(ECO_DELAY_CELLS)
report_slack window
step_done "port window"
read_mode func
report_slack before
report_limits before
step_done "timing before"

set antenna_before [check_antennas]
puts "eco: antenna nets before $antenna_before"
step_done "antennas before"


# repairs, both modes' hold on top of the limits

# the route stage's margins (grt_repair.tcl): r24's round, without them,
# left 38 slew misses at ss once its rerouted nets were extracted
repair_design -verbose -slew_margin 20 -cap_margin 20
report_limits after
new_net_loads $pins_before
report_limits loads
step_done "repair_design"

upsize_slew_drivers 3
report_limits after
step_done "upsize"

# nets still over the limit behind the largest driver of its family (15 in
# a trial of this round on r24's layout, most behind repair's buf_16 wire
# buffers) are cut by a repeater
split_slow_nets sky130_fd_sc_hd__buf_12 $::env(ECO_SPLIT_SHORTEST)
new_net_loads $pins_before
report_limits split
step_done "split"

# SRAM inputs behind a buffer of their own, and the round's long nets and
# the long base nets near the slew limit cut, before the timing repairs so
# that they see both; the base nets are chosen while their parasitics
# still stand. Which SRAM inputs and base nets: ECO_SRAM_PIN_NETS and
# ECO_CUT_SLOW_BASE_NETS (flow/eco.mk).
proc sram_pin_nets {pins_before} {
  switch $::env(ECO_SRAM_PIN_NETS) {
    round { return [new_signal_nets $pins_before] }
    all { return [sram_input_nets] }
    default { error "eco: ECO_SRAM_PIN_NETS is round or all, not $::env(ECO_SRAM_PIN_NETS)" }
  }
}
set slow_long {}
if {$::env(ECO_CUT_SLOW_BASE_NETS)} {
  set slow_long [slow_long_nets $::env(ECO_NEW_NET_LONGEST) $::env(ECO_SLOW_NET_SLEW)]
}
sram_pin_buffers [sram_pin_nets $pins_before] sky130_fd_sc_hd__buf_4 $::env(ECO_SRAM_REACH)
cap_new_nets $pins_before sky130_fd_sc_hd__buf_8 $::env(ECO_NEW_NET_LONGEST) 3 $slow_long
new_net_loads $pins_before
report_limits cap
step_done "sram pins, long nets"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
new_net_loads $pins_before
report_slack setup
step_done "setup func"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
step_done "hold func"

read_mode shift
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_slack after
step_done "hold shift"

read_mode func
report_slack after
report_limits after
step_done "timing after"

# the timing repairs leave a few nets over the limit again (9 in the trial
# on r24's layout, 4 of them output ports that get repeaters below); the
# far sinks' data then comes later and the near sinks' a little earlier,
# which the slack after it shows
split_slow_nets sky130_fd_sc_hd__buf_12 $::env(ECO_SPLIT_SHORTEST)
sram_pin_buffers [sram_pin_nets $pins_before] sky130_fd_sc_hd__buf_4 $::env(ECO_SRAM_REACH)
cap_new_nets $pins_before sky130_fd_sc_hd__buf_8 $::env(ECO_NEW_NET_LONGEST) 3
new_net_loads $pins_before
report_slack split
report_limits split
step_done "split again"

# long output nets
# no repair cuts a wire by its length, since a length limit cost 0.75 ns of
# setup on the whole layout, so only output ports far from their driver get
# repeaters
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    port_repeaters [$bterm getName] $::env(ECO_REPEATER_SPACING) sky130_fd_sc_hd__buf_12
  }
}
step_done "port repeaters"

# useful skew last, on timing read again: before the read the edited nets
# go without their parasitics, and in r34's round the estimate after the
# skew cells was +0.057 ns at ss, but -0.070 once read again and -0.212
# after the second split. The hold repairs of both modes follow it.
read_mode func
report_slack split
useful_skew $::env(ECO_SKEW_TARGET) $::env(ECO_DELAY_CELLS) 200
report_slack skew
step_done "useful skew"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
step_done "hold func again"

read_mode shift
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_slack final
step_done "hold shift again"

read_mode func
report_slack final
report_limits final
step_done "timing final"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize $placed_before
step_done "detailed_placement"

global_route -end_incremental -allow_congestion
step_done "grt end"

# the diodes are placed without the ties' padding, so they are legalised again
set placed_repaired [placement_state]
repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN) -iterations $::env(ECO_ANTENNA_ITERATIONS)
legalize $placed_repaired
step_done "repair_antennas"

# cells added, by type
set added [dict create]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $placed_before $name]} {
    dict incr added [$master getName]
  } elseif {[lindex [dict get $placed_before $name] 0] ne [$master getName]} {
    incr resized
  }
}
set added_area 0.0
foreach {master count} $added {
  set cell [[ord::get_db] findMaster $master]
  set area [expr {$count * [$cell getWidth] * [$cell getHeight] / 1e6}]
  set added_area [expr {$added_area + $area}]
  puts [format "eco: added %-32s %6d %10.1f um2" $master $count $area]
}
set removed [expr {[dict size $placed_before] + [tcl::mathop::+ 0 {*}[dict values $added]] - [llength [$block getInsts]]}]
puts [format "eco: added %d cells, %.1f um2, resized %d, removed %d" \
  [tcl::mathop::+ 0 {*}[dict values $added]] $added_area $resized $removed]

destroy_changed_wires $placed_before $pins_before
step_done "wires"

# the routing session reads the database, the list of new, moved and
# resized cells and the constraints of the func mode
set moved [open $::env(RESULTS_DIR)/6_0_eco_moved.txt w]
foreach inst [changed_insts $placed_before] {
  puts $moved [$inst getName]
}
close $moved
write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step_done "write"
