set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc finish {name} {
  if {$::failures} {
    puts "$name: $::failures failures"
    exit 1
  }
  puts "$name: passed"
  exit 0
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  fail "no database in CHECK_ODB"
  finish "outline check"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set aspect_target 3.0
set aspect_tolerance [expr {[info exists ::env(ASPECT_TOLERANCE_PERCENT)] ? $::env(ASPECT_TOLERANCE_PERCENT) : 3.0}]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {$die_height <= 0 || $core_height <= 0} {
  fail "die or core area is empty"
  finish "outline check"
}
puts [format "die  %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
  set error [expr {100.0 * abs($width / $height / $aspect_target - 1)}]
  if {$error > $aspect_tolerance} {
    fail [format "%s aspect is %.1f%% off 3:1, more than %.1f%%" $name $error $aspect_tolerance]
  }
}

# utilization, taps and fill left out
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "standard cells %d, %.0f um2, %.2f%% of the core" $cells $cell_area [expr {100 * $cell_area / $core_area}]]
puts [format "macros %d, %.0f um2, %.2f%% of the core" $macros $macro_area [expr {100 * $macro_area / $core_area}]]
puts [format "utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$cells == 0 || $macros == 0} {
  fail "no standard cells or no macros in the database"
}

# pins by edge, every shape inside the die
set sides {
  {^(rmii_|clk_port$|rst_port_n$)} south
  {^(host_|apb_|clk_core$|rst_core_n$|clk_apb$|rst_apb_n$)} north
  {^(test_mode$|scan_en$|scan_in\[|scan_out\[)} west
}
set middle [expr {($die_x0 + $die_x1) / 2}]
set slice [expr {$core_width / 8}]
set core_x0 [expr {[$core xMin] / $dbu}]
set counts [dict create south 0 north 0 west 0 east 0]
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name has no shape"
    continue
  }
  set boxes {}
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      fail "pin $name is not placed"
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail [format "pin %s has a shape outside the die at (%.2f %.2f)" $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  if {[$box yMin] == [$die yMin]} {
    set found south
  } elseif {[$box yMax] == [$die yMax]} {
    set found north
  } elseif {[$box xMin] == [$die xMin]} {
    set found west
  } elseif {[$box xMax] == [$die xMax]} {
    set found east
  } else {
    fail "pin $name does not touch the die edge"
    continue
  }
  dict incr counts $found
  set wanted ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  if {$found ne $wanted} {
    fail "pin $name is on the $found edge, not $wanted"
    continue
  }

  # place along the edge
  if {[regexp {^(clk_core|rst_core_n|clk_port|rst_port_n)$} $name] && abs($x - $middle) > 50} {
    fail [format "pin %s is %.1f um from the middle of its edge" $name [expr {$x - $middle}]]
  }
  if {[string match host_* $name] && $x > $middle} {
    fail "pin $name is in the east half of the north edge"
  }
  if {[regexp {^(apb_|clk_apb$|rst_apb_n$)} $name] && $x < $middle} {
    fail "pin $name is in the west half of the north edge"
  }
  set port ""
  if {[regexp {^rmii_(rxd|txd)\[(\d+)\]$} $name -> - bit]} {
    set port [expr {$bit / 2}]
  } elseif {[regexp {^rmii_\w+\[(\d+)\]$} $name -> index]} {
    set port $index
  }
  if {$port ne "" && ($x < $core_x0 + $port * $slice || $x > $core_x0 + ($port + 1) * $slice)} {
    fail [format "pin %s at x %.1f is outside the slice of port %d" $name $x $port]
  }
}
puts "signal pins $pins: [join [lmap {side count} $counts {list $side $count}] {, }]"
if {$pins == 0} {
  fail "no signal pins"
}

finish "outline check"
