source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_util.tcl]

# second eco round on the eco round's routed layout: buffers and inverters
# whose output reaches no load but antenna diodes are taken out, with those
# diodes and their output nets.
# In r44 the eco round's setup repair (RSZ-0075, makeBufferedNet failed for
# driver place38930/X) left three clkbuf_16 clones on net38930 that drive
# only diodes. They stretched the net 900 um past its last sink, which gave
# 1.2 ns of slew at ss at their inputs and -0.267 ns of setup at ss on the
# register that the net's other buffer feeds; the round's own timing did not
# see it, since the net kept the parasitics of its extraction before the
# round.
# Nothing is placed or moved, so the kept wires meet no new cell (the cause
# of r24's stalled route, flow/eco_route.tcl): the input nets of the
# removed cells and the nets of the flops' asynchronous reset and set pins
# (below) lose their wires and are routed again, every other net keeps its
# wires.
read_db $::env(ECO2_ODB)
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
step_done "read"

# fillers and metal fill come back after the route, as in the eco round
remove_fillers
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "eco2: metal fill shapes removed [llength $fills]"

# the adjustments of the route stage (grt_pre.tcl), as in the eco round
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
global_route -start_incremental
step_done "grt start"

proc is_diode {inst} {
  string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]
}

# buffers and inverters whose output net has no port and no load but diodes
proc dead_buffers {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)} \
            [[$inst getMaster] getName]]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$iterm getNet]
      # an output without a net is the tree builder's dummy load (clkload*),
      # which balances its branch and stays
      if {$net eq "NULL"} {
        continue
      }
      incr outputs
      incr loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && ![is_diode [$load getInst]]} {
          incr loads
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  return $dead
}

set dbu [$block getDbUnitsPerMicron]
set touched {}
set removed 0
set diodes 0
while {[set dead [dead_buffers]] ne {}} {
  foreach inst $dead {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {$other ne $inst && [is_diode $other]} {
            odb::dbInst_destroy $other
            incr diodes
          }
        }
        odb::dbNet_destroy $net
      } else {
        dict set touched [$net getName] 1
        lappend inputs [$net getName]
      }
    }
    puts [format "eco2: removed %s (%s) at %.2f %.2f, input %s" [$inst getName] $master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inputs]
    odb::dbInst_destroy $inst
    incr removed
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# With the other wires kept, the router found no access point on the
# asynchronous reset pins of flops (DRT-1231) on r44's layout, one a
# restart of ten minutes: g_port[4].u_rx_port/al_prev[6], u_guardian/count[27]
# and u_frame_buffer/read_bank[1], RESET_B each. The nets of every RESET_B
# and SET_B pin are routed again with the round's nets.
set reset_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      odb::dbWire_destroy [$net getWire]
      incr reset_nets
      break
    }
  }
}
puts "eco2: removed $removed buffers and $diodes diodes, wires of $rerouted nets destroyed, and of $reset_nets reset nets"
step_done "dead buffers"

global_route -end_incremental -allow_congestion
step_done "grt end"

# the eco round's route settings (flow/eco_route.tcl)
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set ::drc_report $::env(REPORTS_DIR)/eco2_route_drc.rpt
set ::route_args [concat -output_drc $::drc_report $route_args -verbose 1]

proc markers {} {
  set count 0
  set report [open $::drc_report]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

# A pin without access point (DRT-1231) stops the router, also on nets that
# the round did not touch: the nets of the pins that it names lose their
# wires and routing starts again, a bounded number of times, as in the eco
# round's route session (flow/eco_route.tcl)
proc route {label} {
  set log $::env(LOG_DIR)/6_0_eco2_route_attempt.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log [concat detailed_route $::route_args]} message]} {
      puts "eco2: $label, attempt $attempt, router violations [markers]"
      step_done "$label"
      return
    }
    puts "eco2: detailed_route stopped, attempt $attempt: $message"
    set pins {}
    set report [open $log]
    while {[gets $report line] >= 0} {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line - pin]} {
        lappend pins $pin
      }
    }
    close $report
    if {![string match "*DRT-1231*" $message] || $pins eq {} || $attempt > 5} {
      error "eco2: detailed_route failed: $message"
    }
    foreach pin $pins {
      set split [string last / $pin]
      set printed [string range $pin 0 [expr {$split - 1}]]
      set inst NULL
      foreach name [list [string map {\\/ /} $printed] [string map {\\ {}} $printed] $printed] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
          break
        }
      }
      if {$inst eq "NULL"} {
        error "eco2: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco2: no net on pin $pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco2: no access point on $pin, net [$net getName] routed again"
    }
  }
}

route "detailed_route"

# diodes for nets over the limit, every placed cell held, as in the eco round
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # repair_antennas' return value is no count of repaired nets (it returned 1
  # after 'Found 0 antenna violations'), so a route follows only a round that
  # added cells
  set before [llength [$block getInsts]]
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN) -iterations 1
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "eco2: antenna round $round added $added cells"
  if {$added == 0} {
    break
  }
  route "antenna round $round"
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log]
puts "eco2: antenna nets after $antennas"
set count [markers]
puts "eco2: router violations $count"
set open_nets [unrouted_nets]
puts "eco2: nets without wires after the route [llength $open_nets]"
if {$open_nets ne {} || $count > 0} {
  error "eco2: [llength $open_nets] nets without wires, $count router violations"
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
file copy -force $::env(ECO2_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
step_done "write"
