# ties apart from their neighbours, npc.2 fails where conb_1 abuts some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the sram view has no antenna values, so its input pins take the gate area
# of the run-time lef copy and the repair sees the nets into them
set master [[ord::get_db] findMaster $::env(SRAM_NAME)]
set lef [open $::env(SRAM_ANTENNA_LEF)]
set pin ""
set count 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line - name]} {
    set pin $name
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)\s*;} $line - area]} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "sram pin $pin of the lef copy is not in the database"
    }
    set model [$mterm getDefaultAntennaModel]
    if {$model eq "NULL"} {
      set model [$mterm createDefaultAntennaModel]
    }
    $model addGateAreaEntry $area
    incr count
  }
}
close $lef
if {$count == 0} {
  error "no antenna gate area in $::env(SRAM_ANTENNA_LEF)"
}
puts "sram antenna gate area on $count pins"

# the flow's repair_design on the global routes keeps a margin of 20% under
# the slew and capacitance limits: on the detailed routes of r20 the sign-off
# found 1,756 pins over the slew limit at ss, most of them SRAM address pins
# under 1 ns against the 0.75 ns limit, and one output over its capacitance
# limit by 15%, after a repair that had left none on the global routes
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
# and its repair_timing a setup margin of 0.3 ns: r20's global routes gave
# -0.160 ns at ss after repair, its detailed routes -0.771 ns
set ::env(SETUP_SLACK_MARGIN) 0.3

# less capacity on the lower layers, where pin access and the rails take
# tracks; met1 carried 3.86 m of the 9.96 m of signal wire and met4 only
# 0.32 m at 0.3 and 0.05 (runs/r15), so met1 and met2 are cut further
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05

# the flow's incremental routes after repair and power recovery stop on any
# overflow (GRT-0116), so they are given the same allowance as the first route
rename global_route flow_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  flow_global_route {*}$args
}
