set ::step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %-22s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# placement and connectivity records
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

proc changed_insts {placed} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [inst_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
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

# the session reads the sign-off's parasitics, which hold no net that the
# repairs made, so a new net weighs only its pins: in r30 repair_design's
# clkbuf_1 wire buffers drove 700 to 1,200 um to SRAM inputs and
# clock-gate enables, 4.6 to 6.2 ns of slew at ss once extracted, while the
# session counted 7 misses. Each new signal net gets a wire load from its
# pins' bounding box at ECO_WIRE_CAP pF/um (r30's extraction: 2,067 pF on
# 10.54 m of routed wire at ss, 0.196 fF/um, and routes run longer than the
# box), so that the upsize and split rounds and the timing repairs see it.
proc new_net_loads {pins_before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set total 0.0
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $pins_before [$net getName]]
        || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {$span * $::env(ECO_WIRE_CAP)}]
    set found [get_nets -quiet [$net getName]]
    if {$found eq ""} {
      lappend missing [$net getName]
      continue
    }
    set_load $load $found
    incr count
    set total [expr {$total + $load}]
  }
  puts [format "eco: wire loads on %d new nets, %.3f pF" $count $total]
  if {$missing ne {}} {
    error "eco: new nets not found in the timing graph: [lrange $missing 0 9]"
  }
}

# signal nets with two or more terminals and no wire: the route session
# reads them before its route and must find none after it
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# legalise only what was added or resized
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

  # the routed layout holds ties closer to their neighbours than the padding
  # (diodes of the route stage's antenna pass, clean in the sign-off's drc),
  # so the check reads the cells without it
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# a buffer between a clock port and its tree; the port keeps its net, whose
# name the netlist gives the port, and the tree's pins move to a new net
proc clock_pin_buffer {port master x y} {
  set block [ord::get_db_block]
  set name ${port}_pin_buffer
  if {[$block findInst $name] ne "NULL"} {
    puts "eco: $name is in place"
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set input [[$block findBTerm $port] getNet]
  set tree [odb::dbNet_create $block ${port}_pin_tree]
  $tree setSigType CLOCK
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $tree
  puts "eco: $name ($master) at [format {%.1f %.1f} $x $y] drives [$tree getName]"
}

# repeaters on an output port's net, evenly along the line from its driver
# to the pin; the net keeps the port and the last repeater
proc port_repeaters {port spacing master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 1} {
    puts "eco: $port has no single driver, left as it is"
    return
  }
  lassign [[$driver getInst] getLocation] from_x from_y
  set box [[$block findBTerm $port] getBBox]
  set to_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set to_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  if {$count < 1} {
    return
  }
  set base [string map {[ _ ] {}} $port]
  set previous [odb::dbNet_create $block ${base}_repeated_0]
  $driver disconnect
  $driver connect $previous
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {$index / double($count + 1)}]
    set x [expr {round($from_x + $share * ($to_x - $from_x))}]
    set y [expr {round($from_y + $share * ($to_y - $from_y))}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${base}_repeater_$index]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $previous
    if {$index == $count} {
      [$repeater findITerm X] connect $net
    } else {
      set previous [odb::dbNet_create $block ${base}_repeated_$index]
      [$repeater findITerm X] connect $previous
    }
  }
  puts [format "eco: %s %.0f um from its driver, %d repeaters (%s)" $port $length $count $master]
}

# the sign-off's parasitics hold the port net's wire, which now runs to the
# buffer's input, and none for the new tree net behind it; the wire's
# capacitance goes on the tree net as a load too, about 2 fF for clk_port
proc clock_pin_loads {spef} {
  set block [ord::get_db_block]
  foreach port {clk_core clk_port} {
    set tree [$block findNet ${port}_pin_tree]
    if {$tree eq "NULL"} {
      continue
    }
    set name [[[$block findBTerm $port] getNet] getName]
    if {[catch {exec grep -m1 -E "^\\*\[0-9\]+ $name\$" $spef} entry]
        || [catch {exec grep -m1 -F "*D_NET [lindex $entry 0] " $spef} line]} {
      error "no net $name in $spef"
    }
    set capacitance [lindex $line 2]
    set_load $capacitance [get_nets [$tree getName]]
    puts "eco: $name wire $capacitance pF as a load on [$tree getName]"
  }
}

# drivers of nets over the slew limit, one size up in their family a round;
# the nets keep their wires and the sign-off's parasitics, which
# repair_design's buffering, timed on estimates, does not use
proc upsize_slew_drivers {rounds} {
  set db [ord::get_db]
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![string match "*VIOLATED*" $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        error "eco: upsize unparsed line: $line"
      }
      set pins [get_pins -quiet $name]
      if {[llength $pins]} {
        set net [[sta::sta_to_db_pin $pins] getNet]
      } else {
        set net [[sta::sta_to_db_port [get_ports $name]] getNet]
      }
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    set resized 0
    set kept {}
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      set best ""
      if {[regexp {^(.*)_([0-9]+)$} $master -> base size]} {
        foreach cell [get_lib_cells -quiet ${base}_*] {
          set candidate [get_name $cell]
          set allowed 1
          foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate]} {
              set allowed 0
            }
          }
          if {$allowed && [regexp {_([0-9]+)$} $candidate -> other] && "${base}_$other" eq $candidate
              && $other > $size && ($best eq "" || $other < $best_size)} {
            set best $candidate
            set best_size $other
          }
        }
      }
      if {$best eq ""} {
        lappend kept "[$inst getName] ($master)"
        continue
      }
      $inst swapMaster [$db findMaster $best]
      incr resized
    }
    puts "eco: upsize round $round, [llength $drivers] drivers, $resized resized, kept [llength $kept]: [lrange $kept 0 9]"
    puts "eco: upsize slew violations [sta::max_slew_violation_count]"
    if {$resized == 0} {
      break
    }
  }
}

# the nets over the slew limit, by the func mode's report, without clock nets
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      error "eco: slew report unparsed line: $line"
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set net [[sta::sta_to_db_pin $pins] getNet]
    } else {
      set net [[sta::sta_to_db_port [get_ports $name]] getNet]
    }
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc iterm_spot {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# a net still over the slew limit once its driver is the largest of its
# family is cut: a repeater halfway between the driver and the centre of
# the sinks beyond half the farthest sink's distance drives those sinks.
# Nets with a port are left to port_repeaters, nets under the shortest
# length named are left as they are; the new net has no parasitics until
# the layout is extracted again
proc split_slow_nets {master shortest} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set split 0
  foreach net [slew_violator_nets] {
    set name [$net getName]
    if {[llength [$net getBTerms]]} {
      puts "eco: split $name has a port, left to the port repeaters"
      continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [list {*}[iterm_spot $iterm] $iterm]
      }
    }
    if {[llength $drivers] != 1 || [llength $sinks] == 0} {
      puts "eco: split $name has [llength $drivers] drivers and [llength $sinks] sinks, left as it is"
      continue
    }
    lassign [iterm_spot [lindex $drivers 0]] from_x from_y
    set farthest 0
    foreach sink $sinks {
      lassign $sink x y
      set farthest [expr {max($farthest, abs($x - $from_x) + abs($y - $from_y))}]
    }
    if {$farthest < $shortest * $dbu} {
      puts [format "eco: split %s %.0f um to its farthest sink, left as it is" $name [expr {$farthest / double($dbu)}]]
      continue
    }
    set far {}
    set centre_x 0.0
    set centre_y 0.0
    foreach sink $sinks {
      lassign $sink x y iterm
      if {abs($x - $from_x) + abs($y - $from_y) > $farthest / 2.0} {
        lappend far $iterm
        set centre_x [expr {$centre_x + $x}]
        set centre_y [expr {$centre_y + $y}]
      }
    }
    set centre_x [expr {$centre_x / [llength $far]}]
    set centre_y [expr {$centre_y / [llength $far]}]
    incr split
    while {[$block findInst eco_split_$split] ne "NULL" || [$block findNet eco_split_net_$split] ne "NULL"} {
      incr split
    }
    set repeater [odb::dbInst_create $block $cell eco_split_$split]
    $repeater setLocation [expr {round(($from_x + $centre_x) / 2)}] [expr {round(($from_y + $centre_y) / 2)}]
    $repeater setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block eco_split_net_$split]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $far_net
    puts [format "eco: split %s %.0f um to its farthest sink, %d of %d sinks behind eco_split_%d (%s)" \
      $name [expr {$farthest / double($dbu)}] [llength $far] [llength $sinks] $split $master]
  }
}

# the sinks of a net with one driver and no port, as {x y iterm}, and the
# driver's spot; empty when the net has another shape
proc net_shape {net} {
  if {[llength [$net getBTerms]]} {
    return {}
  }
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list {*}[iterm_spot $iterm] $iterm]
    }
  }
  if {[llength $drivers] != 1 || [llength $sinks] == 0} {
    return {}
  }
  return [list [iterm_spot [lindex $drivers 0]] $sinks]
}

# the signal nets that the round made, without clock nets
proc new_signal_nets {pins_before} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $pins_before [$net getName]]
        || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend nets $net
    }
  }
  return $nets
}

# an SRAM input on one of the nets named gets a buffer of its own beside
# the pin when the net's driver is farther than the reach named. In r32 the
# three nets that broke an antenna rule ran from the round's wire buffers
# to SRAM din0 pins on met4 (261 to 974 um, 11 to 46 diodes each): the
# pin's gate area of 0.06 um2 leaves a met4 wire a few tens of um before
# it needs a diode, and the diodes on such nets took them over the slew
# limit (din0[19] at 0.967 ns). Behind the buffer the pin's wire is a stub,
# and the long wire ends on the buffer's gate, where diodes have room.
# r33 buffered only the round's nets, and its last antenna net and worst
# slew pin were base nets into SRAM din0 pins that the round's route
# session routed again, so the round now names every SRAM input net
# (sram_input_nets).
proc sram_pin_buffers {nets master reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set count 0
  foreach net $nets {
    set shape [net_shape $net]
    if {$shape eq {}} {
      continue
    }
    lassign $shape driver sinks
    lassign $driver from_x from_y
    foreach sink $sinks {
      lassign $sink x y iterm
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
      if {$distance <= $reach} {
        continue
      }
      incr count
      while {[$block findInst eco_sram_$count] ne "NULL" || [$block findNet eco_sram_net_$count] ne "NULL"} {
        incr count
      }
      set buffer [odb::dbInst_create $block $cell eco_sram_$count]
      # the legaliser takes it from the pin to the nearest free site
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block eco_sram_net_$count]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      puts [format "eco: sram pin %s/%s %.0f um from its driver on %s, behind eco_sram_%d (%s)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance [$net getName] $count $master]
    }
  }
  puts "eco: sram pin buffers $count"
}

# a net that the round made and that reaches farther than the longest named
# from its driver is cut as split_slow_nets cuts it, until none does. In
# r32 the round's nets of 680 to 979 um carried 30 to 48 diodes each, and
# those diodes were 69 of the 77 pins over the slew limit at ss.
proc cap_new_nets {pins_before master longest rounds {first_nets {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cut 0
    set nets [new_signal_nets $pins_before]
    if {$round == 1} {
      # base nets named by the caller, in the first round only
      foreach net $first_nets {
        if {[lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
    foreach net $nets {
      set shape [net_shape $net]
      if {$shape eq {}} {
        continue
      }
      lassign $shape driver sinks
      lassign $driver from_x from_y
      set farthest 0
      foreach sink $sinks {
        lassign $sink x y
        set farthest [expr {max($farthest, abs($x - $from_x) + abs($y - $from_y))}]
      }
      if {$farthest <= $longest * $dbu} {
        continue
      }
      set far {}
      set centre_x 0.0
      set centre_y 0.0
      foreach sink $sinks {
        lassign $sink x y iterm
        if {abs($x - $from_x) + abs($y - $from_y) > $farthest / 2.0} {
          lappend far $iterm
          set centre_x [expr {$centre_x + $x}]
          set centre_y [expr {$centre_y + $y}]
        }
      }
      set centre_x [expr {$centre_x / [llength $far]}]
      set centre_y [expr {$centre_y / [llength $far]}]
      incr count
      while {[$block findInst eco_cap_$count] ne "NULL" || [$block findNet eco_cap_net_$count] ne "NULL"} {
        incr count
      }
      set repeater [odb::dbInst_create $block $cell eco_cap_$count]
      $repeater setLocation [expr {round(($from_x + $centre_x) / 2)}] [expr {round(($from_y + $centre_y) / 2)}]
      $repeater setPlacementStatus PLACED
      set far_net [odb::dbNet_create $block eco_cap_net_$count]
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $far_net
      incr cut
      puts [format "eco: cap %s %.0f um to its farthest sink, %d of %d sinks behind eco_cap_%d (%s)" \
        [$net getName] [expr {$farthest / double($dbu)}] [llength $far] [llength $sinks] $count $master]
    }
    puts "eco: cap round $round, $cut nets cut"
    if {$cut == 0} {
      return
    }
  }
  # nets left over the length after the last round
  set left 0
  foreach net [new_signal_nets $pins_before] {
    set shape [net_shape $net]
    if {$shape eq {}} {
      continue
    }
    lassign $shape driver sinks
    lassign $driver from_x from_y
    foreach sink $sinks {
      lassign $sink x y
      if {abs($x - $from_x) + abs($y - $from_y) > $longest * $dbu} {
        incr left
        break
      }
    }
  }
  puts "eco: cap nets still longer than $longest um: $left"
}

# every signal net with an SRAM input among its sinks, clock nets aside
proc sram_input_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]
          && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# a delay cell between a clock pin and its net, beside the pin's cell; the
# net from the cell to the pin is a clock net of its own
proc clock_delay_cell {inst_name pin_name master tag} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set index 1
  while {[$block findInst eco_${tag}_$index] ne "NULL" || [$block findNet eco_${tag}_net_$index] ne "NULL"} {
    incr index
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_${tag}_$index]
  lassign [iterm_spot $iterm] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block eco_${tag}_net_$index]
  $leaf setSigType CLOCK
  $iterm disconnect
  $iterm connect $leaf
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $leaf
  return $cell
}

# the delay cell taken out again, its pin back on the net it came from
proc remove_clock_delay_cell {cell} {
  set leaf [[$cell findITerm X] getNet]
  set net [[$cell findITerm A] getNet]
  set pins {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm getInst] ne $cell} {
      lappend pins $iterm
    }
  }
  foreach iterm [$cell getITerms] {
    $iterm disconnect
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $leaf
}

# the timer's pin of a cell in the database, by its name; the database
# keeps the names as the timer writes them, brackets and dividers inside a
# flat name escaped, so the name serves as the pattern
proc inst_pin {inst_name pin_name} {
  set pins [get_pins -quiet $inst_name/$pin_name]
  if {[llength $pins] != 1} {
    error "eco: [llength $pins] timer pins for $inst_name/$pin_name"
  }
  return $pins
}

# worst setup slack in ns through the pins named, from the timer; a pin
# on no constrained path counts as the given ceiling
proc worst_pin_slack {pins ceiling} {
  set worst $ceiling
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# register outputs below a clock gate, through the clock buffers of its
# branch
proc gated_register_outputs {gate} {
  set outputs {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        # a clock buffer on the branch
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend outputs [inst_pin [$inst getName] [[$out getMTerm] getName]]
        }
      }
    }
  }
  return [concat {*}$outputs]
}

# useful skew at the setup misses that the timing repair leaves: a register
# or clock gate whose input misses gets a delay cell at its clock pin, when
# the paths that it launches (for a clock gate, those of the registers
# below it) have room for the delay. The cells are tried from the shortest
# delay up, and the first that brings the input to the target while the
# launched paths keep it stays. In r33 the misses that the round left
# (-0.107 ns at ss, 10 endpoints) were clock-gate enables and registers
# captured at clk_core's west half, whose registers launched with slack to
# spare, while repair_timing's rebuffering failed on their nets (RSZ-0075).
proc useful_skew {target masters max_ends} {
  set block [ord::get_db_block]
  # names first: the path ends do not outlive the first edit
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $max_ends \
      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    lappend names [get_full_name [$path_end pin]]
  }
  puts "eco: skew [llength $names] endpoints under $target ns"

  # a delay cell at a port register moves it off the port window's mean
  set seen {}
  foreach name [port_registers] {
    dict set seen $name 1
  }
  set kept 0
  foreach pin_name $names {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
      error "eco: skew endpoint $pin_name has no cell in the database"
    }
    set name [$db_inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[[$db_inst getMaster] isBlock]} {
      puts "eco: skew $pin_name is an SRAM pin, left"
      continue
    }
    set master [[$db_inst getMaster] getName]
    set clock_pin [$db_inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      puts "eco: skew $name ($master) has no CLK pin, left"
      continue
    }
    if {[string match *dlclkp* $master]} {
      set launched [gated_register_outputs $db_inst]
    } else {
      set launched {}
      foreach out [$db_inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend launched [inst_pin $name [[$out getMTerm] getName]]
        }
      }
      set launched [concat {*}$launched]
    }
    set end_slack [worst_pin_slack [list $pin] 1e9]
    set launch_slack [worst_pin_slack $launched 1e9]
    if {$end_slack >= $target} {
      continue
    }
    if {$launch_slack <= $target} {
      puts [format "eco: skew %s %.3f ns, launched paths %.3f ns, no room" [get_full_name $pin] $end_slack $launch_slack]
      continue
    }
    set cell ""
    set chosen ""
    set result [list $end_slack $launch_slack]
    foreach delay_master $masters {
      if {$cell eq ""} {
        set cell [clock_delay_cell $name CLK $delay_master skew]
      } else {
        $cell swapMaster [[ord::get_db] findMaster $delay_master]
      }
      set new_end [worst_pin_slack [list $pin] 1e9]
      set new_launch [worst_pin_slack $launched 1e9]
      if {$new_launch < $target || $new_end <= [lindex $result 0]} {
        break
      }
      set chosen $delay_master
      set result [list $new_end $new_launch]
      if {$new_end >= $target} {
        break
      }
    }
    if {$chosen eq ""} {
      remove_clock_delay_cell $cell
      puts [format "eco: skew %s %.3f ns, launched %.3f ns, no cell helps" [get_full_name $pin] $end_slack $launch_slack]
      continue
    }
    if {[[$cell getMaster] getName] ne $chosen} {
      $cell swapMaster [[ord::get_db] findMaster $chosen]
    }
    incr kept
    puts [format "eco: skew %s %.3f ns to %.3f, launched %.3f to %.3f, %s %s" [get_full_name $pin] \
      $end_slack [lindex $result 0] $launch_slack [lindex $result 1] [$cell getName] $chosen]
  }
  puts "eco: skew cells $kept"
}

# latest (max) or earliest (min) clock arrival at a register's clock pin,
# less the edge time, in ns, over all the corners loaded; the worst slack is
# asked first, so that the timer brings the arrivals up to date after an edit
proc clock_arrival {pin side} {
  sta::worst_slack_cmd $side
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
    error "eco: clock arrival at [get_full_name $pin] not understood: [$path tag]"
  }
  set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e9}]
}

# registers on port paths: the first registers from each input that is not
# a clock, and the last before each output, traced through combinational
# cells in the database; clock gates and SRAMs end a trace
proc port_registers {{control_limit 256}} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set registers {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_ports [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  # an input that reaches more registers than the limit is a control
  # input (reset, scan enable, test mode), not a port path
  foreach start $forward {
    set reached {}
    set seen {}
    set nets [list $start]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *dlclkp* [$master getName]]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
          dict set reached [$inst getName] 1
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    if {[dict size $reached] > $control_limit} {
      puts "eco: port registers leave [$start getName], which reaches [dict size $reached] registers"
      continue
    }
    set registers [dict merge $registers $reached]
  }
  set seen {}
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *dlclkp* [$master getName]]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"
            && [[$in getMTerm] getSigType] ni {POWER GROUND}} {
          lappend backward [$in getNet]
        }
      }
    }
  }
  # latches (GATE_N) are listed with the registers, but get no cell
  set names {}
  foreach name [dict keys $registers] {
    if {[[$block findInst $name] findITerm CLK] ne "NULL"} {
      lappend names $name
    }
  }
  return $names
}

# the test clock reaches the three trees in shift, and the port registers
# must lie within the window named of their mean. clk_port's tree is the
# shortest, and in r33 11 of its port registers came 1.25 to 1.36 ns before
# the mean against 1.2. The session holds the three corners, so the latest
# arrival over them is the slow corner's, and the earliest would be the
# fast corner's: registers are judged by their latest arrival, and the
# margin covers the early derate, by which the sign-off's earliest register
# in r33 (2.582 ns at ss) lay under its latest arrival in a session of that
# corner alone (2.711). A port register earlier than the mean less the
# window plus the margin gets a delay cell at its clock pin, tried from the
# shortest delay up until it is inside.
proc port_window_cells {window margin masters} {
  set late {}
  foreach name [port_registers] {
    set arrival [clock_arrival [inst_pin $name CLK] max]
    if {$arrival ne ""} {
      dict set late $name $arrival
    }
  }
  if {[dict size $late] == 0} {
    error "eco: no port register with a clock"
  }
  set values [dict values $late]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low [expr {$mean - $window + $margin}]
  puts [format "eco: port window %d port registers, mean %.3f ns, earliest %.3f, latest %.3f, raise below %.3f" \
    [dict size $late] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $low]
  set count 0
  dict for {name arrival} $late {
    if {$arrival >= $low} {
      continue
    }
    set cell ""
    set pin [inst_pin $name CLK]
    foreach delay_master $masters {
      if {$cell eq ""} {
        set cell [clock_delay_cell $name CLK $delay_master window]
      } else {
        $cell swapMaster [[ord::get_db] findMaster $delay_master]
      }
      set new [clock_arrival $pin max]
      if {$new >= $low} {
        break
      }
    }
    incr count
    puts [format "eco: port window %s %.3f to %.3f ns, %s %s" $name $arrival $new [$cell getName] [[$cell getMaster] getName]]
    dict set late $name $new
  }
  set values [dict values $late]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "eco: port window cells %d, mean %.3f ns, earliest %.3f, latest %.3f" \
    $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# nets of the base layout that reach farther than the length named from
# their driver and whose slowest sink is over the slew named at the slow
# corner in the round's timing. The round's route session routes every
# signal net again, and in r33 the worst slew pins after it were such nets:
# u_cfg_ram_hi din0[16] at 0.852 ns at the end of 770 um from a buf_16
# wire buffer, place42296/A at 0.803 at 930 um. 1,449 nets of r33's base
# layout reach farther than 500 um and most keep well within the limit, so
# only those already near it are cut.
proc slow_long_nets {longest slew} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set shape [net_shape $net]
    if {$shape eq {}} {
      continue
    }
    lassign $shape driver sinks
    lassign $driver from_x from_y
    set farthest 0
    set clock 0
    foreach sink $sinks {
      lassign $sink x y iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      set farthest [expr {max($farthest, abs($x - $from_x) + abs($y - $from_y))}]
    }
    if {$clock || $farthest <= $longest * $dbu} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      set pin [inst_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      set value [get_property $pin slew_max]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
    if {$worst > $slew} {
      lappend nets $net
    }
  }
  puts "eco: [llength $nets] nets longer than $longest um with a sink over $slew ns"
  return $nets
}
