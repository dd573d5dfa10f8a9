source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_util.tcl]

# detailed routing of the eco round
# The repair session (eco.tcl) gave the changed nets new guides. A route
# that kept the wires of every other net stalled on r24 at 3,165
# violations, shorts between the kept wires and the new cells and nets,
# from its fourth iteration to its twentieth, and again after the nets in
# its report were routed anew. Every signal net is therefore routed again
# from its guides, as after global routing.
read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
step_done "read"

puts "eco: nets without wires [llength [unrouted_nets]]"
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed"

# the flow's route settings; the power grid's vias were repaired in the
# route stage, so that repair is left out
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

# New and moved cells stand where wires of untouched nets crossed empty
# sites on met1, and the router does not take those wires up: on r24 the
# first route stopped at 3,165 violations, shorts between the kept wires and
# the new cells' pins or nets. The nets in the router's report lose their
# wires and are routed again.
proc violating_nets {{destroy 1}} {
  set block [ord::get_db_block]
  set nets {}
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
  }
  close $report
  set destroyed 0
  foreach name [dict keys $nets] {
    set net NULL
    foreach candidate [list $name [string map {\\/ /} $name] [string map {\\ {}} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        break
      }
    }
    if {$net eq "NULL"} {
      error "eco: no net $name in the router's report"
    }
    if {$destroy && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $nets] nets in the router's violations, wires of $destroyed destroyed"
  return [dict size $nets]
}

# A pin without access point (DRT-1231) stops the router, also on nets that
# the round did not touch. The nets of the pins that it names lose their
# wires, keep their guides, and routing starts again, a bounded number of
# times.
# Each attempt's marker report is kept beside the report of the last one
# (eco_route_drc_N.rpt, numbered over the session), so that markers which
# outlive an attempt can be placed. After the second attempt of a call the
# nets keep their wires, markers and all: a net left without wires would be
# an open in the GDS and stop the session's last check, where markers leave
# a complete layout for the sign-off to judge.
set ::route_reports 0
proc route {label} {
  global route_args
  set log $::env(LOG_DIR)/6_0_eco_route_attempt.log
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set reroutes 0
  for {set attempt 1} {1} {incr attempt} {
    if {[file exists $report]} {
      file rename -force $report $::env(REPORTS_DIR)/eco_route_drc_[incr ::route_reports].rpt
    }
    if {![catch {tee -file $log [concat detailed_route $route_args]} message]} {
      step_done "$label, attempt $attempt"
      if {[incr reroutes] > 1} {
        violating_nets 0
        return
      }
      if {[violating_nets] == 0} {
        return
      }
      continue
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
    foreach pin $pins {
      set split [string last / $pin]
      set printed [string range $pin 0 [expr {$split - 1}]]
      # the router escapes the hierarchy's slashes, the database keeps the
      # brackets' escapes
      set inst NULL
      foreach name [list [string map {\\/ /} $printed] [string map {\\ {}} $printed] $printed] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
          break
        }
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on pin $pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: no access point on $pin, net [$net getName] routed again"
    }
    step_done "$label, attempt $attempt"
  }
}

route "detailed_route"

# diodes for nets still over the limit, on the router's wires with every
# placed cell held, as in the route stage's antenna pass; each round routed
# again
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set repaired [repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN) -iterations 1]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {!$repaired} {
    break
  }
  route "antenna round $round"
}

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
# the router reports no marker for a net that it never routed: a net
# without guides stays open (r30's clk_port_pin_tree)
set open_nets [unrouted_nets]
puts "eco: nets without wires after the route [llength $open_nets]"
if {$open_nets ne {}} {
  error "eco: nets left without wires: [lrange $open_nets 0 19]"
}
step_done "check"

# fill and supplies
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source [file join [file dirname [info script]] metal_fill.tcl]
step_done "metal fill"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
step_done "write"
