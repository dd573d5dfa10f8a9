source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set ::step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %-22s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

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
read_mode func
report_slack before
report_limits before
step_done "timing before"

set antenna_before [check_antennas]
puts "eco: antenna nets before $antenna_before"
step_done "antennas before"

# snapshot of placement and connectivity
set block [ord::get_db_block]
remove_fillers

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc placement_state {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [inst_state $inst]
  }
  return $placed
}

proc net_connections {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# wires of every net whose pins changed or moved are routed again
proc destroy_changed_wires {placed pins} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set changed $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[inst_state $inst] ne [dict get $placed [$inst getName]]} {
        dict set changed $name $net
        break
      }
    }
  }
  set destroyed 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: nets changed [dict size $changed], wires destroyed $destroyed"
}

set placed_before [placement_state]
set pins_before [net_connections]
step_done "snapshot"

# repairs, both modes' hold on top of the limits
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -start_incremental
step_done "grt start"

repair_design -verbose
report_limits after
step_done "repair_design"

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

# legalise only what the repairs added or resized
proc legalize {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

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

# detailed routing as the flow's route stage sets it
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log $route_args -verbose 1]

set_propagated_clock [all_clocks]
detailed_route {*}$route_args
step_done "detailed_route"

# diodes for nets that routing made too long, each round routed again
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set placed_routed [placement_state]
  set pins_routed [net_connections]
  if {![repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)]} {
    break
  }
  legalize $placed_routed
  destroy_changed_wires $placed_routed $pins_routed
  detailed_route {*}$route_args
  step_done "antenna round [expr {$round + 1}]"
}

set antenna_after [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: antenna nets before $antenna_before after $antenna_after"
set markers 0
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "eco: router violations $markers"
step_done "check"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step_done "write"
