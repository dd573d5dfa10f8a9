source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_util.tcl]

# third eco round on the second round's routed layout: drivers of nets over
# the slew limit in the sign-off's extraction of that layout are upsized in
# place, and only the upsized cells may move. Routed again, with every other
# wire kept:
# - the nets of the changed cells;
# - every net with a wire on li1 or met1, or a via onto li1 or met1, within
#   0.2 um of a changed cell's new outline, so that no kept wire lies on the
#   cell's pins and obstructions;
# - the nets of the flops' asynchronous reset and set pins, as in the second
#   round.
# A route that leaves markers is followed by at most ECO3_MARKER_ROUNDS
# routes of the nets at the markers, then by a route of every signal net
# from its guides; markers left after that stop the round.
read_db $::env(ECO3_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
step_done "read"

# the sign-off's parasitics, func mode
foreach corner $::env(CORNERS) {
  set cell_lib [lindex $::env([string toupper $corner]_LIB_FILES) 0]
  if {![regexp {__([A-Za-z0-9_]+)\.lib$} $cell_lib - extraction_corner]} {
    error "eco3: no corner name in $cell_lib"
  }
  set spef $::env(ECO_SPEF_DIR)/$extraction_corner.spef
  if {![file readable $spef]} {
    error "eco3: no parasitics for $corner: $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
foreach sdc $::env(FUNC_SDC) {
  read_sdc $sdc
}
report_parasitic_annotation
puts "eco3: slew violations before [sta::max_slew_violation_count]"
step_done "timing"

# fillers and metal fill come back after the route
remove_fillers
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "eco3: metal fill shapes removed [llength $fills]"
set placed_before [placement_state]
set pins_before [net_connections]

set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
global_route -start_incremental
step_done "grt start"

# upsize, legalise, free the changed nets
upsize_slew_drivers 3
set left [sta::max_slew_violation_count]
puts "eco3: slew violations after upsizing $left, with the old wires"
if {$left > 0} {
  error "eco3: $left pins over the slew limit after upsizing"
}
legalize $placed_before
foreach inst [changed_insts $placed_before] {
  puts "eco3: changed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
destroy_changed_wires $placed_before $pins_before

# the nets with a wire shape in one of the areas ({x0 y0 x1 y1} in database
# units) on one of the layers (a via by its lower layer; every layer where
# the list is empty); areas are looked up by row
proc nets_in_areas {areas layers} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
      dict lappend rows $row $area
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {$layers ne {}} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$shape getTechLayer] getName]
          }
          if {$layer ni $layers} {
            continue
          }
        }
        set box [$shape getBox]
        set sx0 [$box xMin]
        set sy0 [$box yMin]
        set sx1 [$box xMax]
        set sy1 [$box yMax]
        for {set row [expr {$sy0 / $row_height}]} {!$hit && $row <= $sy1 / $row_height} {incr row} {
          if {![dict exists $rows $row]} {
            continue
          }
          foreach area [dict get $rows $row] {
            lassign $area x0 y0 x1 y1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
              set hit 1
              break
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# wires of other nets that pass over or beside a changed cell, on the layers
# of the cells' pins and obstructions
proc destroy_covered_wires {insts margin} {
  set block [ord::get_db_block]
  set pad [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
      [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
  }
  set covered [nets_in_areas $areas {li1 met1}]
  foreach net $covered {
    puts "eco3: wires of [$net getName] beside a changed cell destroyed"
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco3: wires of [llength $covered] nets beside [llength $insts] changed cells destroyed"
}
destroy_covered_wires [changed_insts $placed_before] 0.2

# the nets of every asynchronous reset and set pin are routed again, as in
# the second round (flow/eco2.tcl), whose route met no pin without access
# point with them routed anew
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
puts "eco3: wires of $reset_nets reset and set nets destroyed"
step_done "upsize"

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
set ::drc_report $::env(REPORTS_DIR)/eco3_route_drc.rpt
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
  set log $::env(LOG_DIR)/6_0_eco3_route_attempt.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log [concat detailed_route $::route_args]} message]} {
      puts "eco3: $label, attempt $attempt, router violations [markers]"
      step_done "$label"
      return
    }
    puts "eco3: detailed_route stopped, attempt $attempt: $message"
    set pins {}
    set report [open $log]
    while {[gets $report line] >= 0} {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line - pin]} {
        lappend pins $pin
      }
    }
    close $report
    if {![string match "*DRT-1231*" $message] || $pins eq {} || $attempt > 5} {
      error "eco3: detailed_route failed: $message"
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
        error "eco3: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco3: no net on pin $pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco3: no access point on $pin, net [$net getName] routed again"
    }
  }
}

# the nets that the router's markers name, and the areas of the markers
# widened by a margin in um
proc marker_nets {} {
  set block [ord::get_db_block]
  set names [dict create]
  set report [open $::drc_report]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
  }
  close $report
  set nets {}
  foreach name [dict keys $names] {
    set net NULL
    foreach candidate [list $name [string map {\\/ /} $name] [string map {\\ {}} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        break
      }
    }
    if {$net eq "NULL"} {
      error "eco3: no net $name in the router's report"
    }
    lappend nets $net
  }
  return $nets
}
proc marker_areas {margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set areas {}
  set report [open $::drc_report]
  while {[gets $report line] >= 0} {
    if {![string match "*bbox*" $line]} {
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x0 y0 x1 y1]} {
      close $report
      error "eco3: unparsed marker line: $line"
    }
    lappend areas [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  close $report
  return $areas
}

# A route, then, while markers are left, at most ECO3_MARKER_ROUNDS routes
# of the nets that the markers name and of every net with a wire within
# ECO3_MARKER_MARGIN um of a marker, times the round's number (routed again
# from the same guides, the named nets alone came back with the same
# markers on a small block). Markers left after those rounds: every signal
# net is routed again from its guides, as in the eco round's route
# (flow/eco_route.tcl).
proc route_clean {label} {
  route $label
  for {set round 1} {1} {incr round} {
    set count [markers]
    if {$count == 0} {
      return
    }
    if {$round > $::env(ECO3_MARKER_ROUNDS)} {
      set destroyed 0
      foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts "eco3: $label, $count router violations, wires of every signal net ($destroyed) destroyed"
      route "$label, every net"
      return
    }
    set nets [marker_nets]
    set margin [expr {$round * $::env(ECO3_MARKER_MARGIN)}]
    foreach net [nets_in_areas [marker_areas $margin] {}] {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    set destroyed 0
    foreach net $nets {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        puts "eco3: $label, net [$net getName] at a marker routed again"
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco3: $label, $count router violations, wires of $destroyed nets within $margin um destroyed"
    if {$destroyed == 0} {
      # nothing at the markers to route again: the route of every net
      set round $::env(ECO3_MARKER_ROUNDS)
      continue
    }
    route "$label, markers round $round"
  }
}

route_clean "detailed_route"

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
  puts "eco3: antenna round $round added $added cells"
  if {$added == 0} {
    break
  }
  route_clean "antenna round $round"
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco3_antennas.log]
puts "eco3: antenna nets after $antennas"
set count [markers]
puts "eco3: router violations $count"
set open_nets [unrouted_nets]
puts "eco3: nets without wires after the route [llength $open_nets]"
if {$open_nets ne {} || $count > 0} {
  error "eco3: [llength $open_nets] nets without wires, $count router violations"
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
file copy -force $::env(ECO3_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
step_done "write"
