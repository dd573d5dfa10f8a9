source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_util.tcl]

read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
step_done "read"

# pins of new, moved and resized cells
# A held wire on li1 or met1 over one of them would take its pin access, so
# such nets are routed again with the changed ones.
set ::bin_size 10000
set ::pin_halo 300
set ::blockers [dict create]
set ::access_layers {li1 met1}

proc add_blocker {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x1 [expr {[$box xMin] - $::pin_halo}]
    set y1 [expr {[$box yMin] - $::pin_halo}]
    set x2 [expr {[$box xMax] + $::pin_halo}]
    set y2 [expr {[$box yMax] + $::pin_halo}]
    for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
      for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
        dict lappend ::blockers $bx,$by [list $x1 $y1 $x2 $y2]
      }
    }
  }
}

proc over_blocker {x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
    for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
      if {![dict exists $::blockers $bx,$by]} {
        continue
      }
      foreach box [dict get $::blockers $bx,$by] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          return 1
        }
      }
    }
  }
  return 0
}

# shapes of a routed wire as {layer x1 y1 x2 y2} and {via x y}, or "blocked"
# when one of them lies over a changed pin on the access layers
proc wire_shapes {wire} {
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set shapes {}
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
        lassign [$shape getViaXY] x y
        set shape_entry [list $via $x $y]
      } else {
        set layer [[$shape getTechLayer] getName]
        set shape_entry [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {$layer in $::access_layers
          && [over_blocker [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        return blocked
      }
      lappend shapes $shape_entry
    }
  }
  return $shapes
}

# every routed net stays as it is
# The router would rip up any regular wire, so each routed net is made a
# special net for the time of routing, with its wire detached and copied
# into special wires that the router treats as fixed shapes. Its guides go,
# since the router reads them for special nets too and stops on them
# (DRT-0218).
set ::held {}
proc hold_routed_nets {} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [wire_shapes $wire]
    if {$shapes eq "blocked"} {
      odb::dbWire_destroy $wire
      incr released
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $special_wire {*}$shape NONE
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend ::held $net $wire
  }
  puts "eco: nets held [expr {[llength $::held] / 2}], released over changed pins $released"
}

proc release_held {insts} {
  foreach inst $insts {
    add_blocker $inst
  }
  set held {}
  set released 0
  foreach {net wire} $::held {
    if {[wire_shapes $wire] eq "blocked"} {
      odb::dbNet_destroySWires $net
      $net clearSpecial
      odb::dbWire_destroy $wire
      incr released
    } else {
      lappend held $net $wire
    }
  }
  set ::held $held
  puts "eco: nets released $released"
  if {$released} {
    global_route -allow_congestion
  }
}

proc restore_held {} {
  foreach {net wire} $::held {
    odb::dbNet_destroySWires $net
    $net clearSpecial
    $wire attach $net
  }
  puts "eco: nets restored [expr {[llength $::held] / 2}]"
  set ::held {}
}

# guides for the nets to route
# The guides in the database are those of the first route and miss moved
# pins (DRT-0218), so the nets without wires are routed globally again, with
# the adjustments of the route stage, after every change of the held nets.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

set changed {}
set list [open $::env(RESULTS_DIR)/6_0_eco_moved.txt]
while {[gets $list name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  lappend changed $inst
}
close $list
foreach inst $changed {
  add_blocker $inst
}
puts "eco: changed cells [llength $changed]"
hold_routed_nets
step_done "hold"

global_route -allow_congestion -verbose
step_done "global_route"


# detailed routing of the nets without wires, as the flow's route stage sets it
# The power grid's vias were repaired in the route stage, so that repair is
# left out here: it would also see the held nets.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log $route_args -verbose 1]

# a pin without access point (DRT-1231) stops the router
# Its cell's neighbourhood is freed of held wires and routing starts again,
# a bounded number of times.
proc route {label} {
  global route_args
  set log $::env(LOG_DIR)/6_0_eco_route_attempt.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log [concat detailed_route $route_args]} message]} {
      step_done "$label"
      return
    }
    puts "eco: detailed_route stopped, attempt $attempt: $message"
    set pins {}
    set report [open $log]
    while {[gets $report line] >= 0} {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line - pin]} {
        lappend pins $pin
      }
    }
    close $report
    if {![string match "*DRT-1231*" $message] || $pins eq {}
        || $attempt > $::env(ECO_ROUTE_RETRIES)} {
      error "eco: detailed_route failed: $message"
    }
    set insts {}
    foreach pin $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      puts "eco: no access point on $pin"
      lappend insts $inst
    }
    release_held $insts
    step_done "$label, attempt $attempt"
  }
}

route "detailed_route"

# diodes for rerouted nets over the limit, each round routed again
# The held nets keep the wires that the first repair judged, so only the
# rerouted nets are checked here.
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set placed [placement_state]
  set pins [net_connections]
  if {![repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN) -iterations 1]} {
    break
  }
  legalize $placed
  set diodes [changed_insts $placed]
  release_held $diodes
  destroy_changed_wires $placed $pins
  route "antenna round $round"
}

restore_held
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: antenna nets after $antennas"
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
step_done "write"
