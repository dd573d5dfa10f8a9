set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set middle [expr {($core_x0 + $core_x1) / 2}]

# fixed outline and the locked goals on it
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.2f [expr {$value / $dbu}]}]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.2f [expr {$value / $dbu}]}]
if {$die_box ne {0.00 0.00 5115.20 1719.04}} {
  fail "die is $die_box, not 0 0 5115.20 1719.04"
}
if {$core_box ne {10.12 10.88 5105.08 1708.16}} {
  fail "core is $core_box, not 10.12 10.88 5105.08 1708.16"
}
set die_area [expr {[$die dx] / $dbu * [$die dy] / $dbu}]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.0f um2, aspect %.3f" $die_area $aspect]
if {$die_area > 8800000} {
  fail [format "die area %.0f um2 is over 8,800,000" $die_area]
}
if {$aspect < 2.9 || $aspect > 3.1} {
  fail [format "die aspect %.3f is outside 2.9 to 3.1" $aspect]
}

# utilization counting cells and srams, without taps and fill, judged on the
# floorplan; placement adds its repair buffers on top
proc utilization {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ([string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER})} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100 * $area / ([$core dx] / $dbu) / ([$core dy] / $dbu)}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_utilization [utilization $floorplan_block]
puts [format "utilization %.2f%% at the floorplan, %.2f%% placed, core %.1f x %.1f um" \
  $floorplan_utilization [utilization $block] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
if {abs($floorplan_utilization - 46) > 1} {
  fail "utilization at the floorplan is not 46% +/- 1"
}
if {[[$floorplan_block getCoreArea] dx] != [$core dx] || [[$floorplan_block getCoreArea] dy] != [$core dy]} {
  fail "the placed core differs from the floorplan's"
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}

# one sram row near the north edge in mirrored pairs: the west sram of each
# pair in R90 with its port 0 data pins east, the east one in MXR90 with
# them west, the address pins of both south; the buffer srams in the three
# western pairs, the four of the flow tables in the two eastern ones
if {[llength $srams] != 10} {
  fail "[llength $srams] srams, not 10"
}
set boxes {}
foreach inst $srams {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $name [$inst getOrient] [$inst getPlacementStatus] $inst]
}
set boxes [lsort -real -index 0 $boxes]
set row_y0 [lindex $boxes 0 1]
set row_y1 [lindex $boxes 0 3]
set index 0
foreach box $boxes {
  lassign $box x0 y0 x1 y1 name orientation status
  set wanted [expr {$index % 2 ? "MXR90" : "R90"}]
  if {$orientation ne $wanted} {
    fail "$name is in $orientation, not $wanted"
  }
  if {$status ni {FIRM LOCKED}} {
    fail "$name is $status, not fixed"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "$name lies outside the core"
  }
  if {abs($y0 - $row_y0) > 0.01 || abs($y1 - $row_y1) > 0.01} {
    fail "$name is out of line with the sram row"
  }
  if {abs(fmod($y1, 6.9) - 0.8) > 0.01} {
    fail [format "%s has its top edge %.2f um above a multiple of 6.9 um, not 0.8" $name [expr {fmod($y1, 6.9)}]]
  }
  set buffer [string match *u_frame_buffer/* $name]
  if {$buffer != ($index <= 5)} {
    fail "$name is in slot $index, the buffer srams take the three western pairs"
  }
  incr index
}

# the port 0 data pins of each pair face each other, its address pins south
foreach box $boxes {
  lassign $box x0 y0 x1 y1 name orientation - inst
  foreach {pin side} {din0[0] data dout0[31] data addr0[8] south clk0 south} {
    lassign [[$inst findITerm $pin] getAvgXY] - x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set data_side [expr {$orientation eq "R90" ? $x1 : $x0}]
    if {($side eq "data" && abs($x - $data_side) > 1) || ($side eq "south" && abs($y - $y0) > 1)} {
      fail [format "%s/%s at %.1f %.1f is not on the %s edge" $name $pin $x $y $side]
    }
  }
}

set gap [expr {$core_y1 - $row_y1}]
puts [format "sram row %.1f to %.1f um, %.1f um below the north edge" $row_y0 $row_y1 $gap]
if {abs($gap - 30) > 7} {
  fail "the sram row is not about 30 um below the north edge"
}
set row_x0 [lindex $boxes 0 0]
set row_x1 [lindex $boxes end 2]
if {abs(($row_x0 + $row_x1) / 2 - $middle) > 2} {
  fail "the sram row is off the core's middle"
}

# pins by interface and side
set sides {
  {^(rmii_|clk_port$|rst_port_n$)} south
  {^(host_|apb_|clk_core$|rst_core_n$|clk_apb$|rst_apb_n$)} north
  {^(test_mode$|scan_en$|scan_in|scan_out)} west
}

set slice [expr {($core_x1 - $core_x0) / 8}]
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr pins
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {met1 met2 met3 met4}} {
    fail "pin $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {$y <= [$die yMin] / $dbu + 1} {
    set found south
  } elseif {$y >= [$die yMax] / $dbu - 1} {
    set found north
  } elseif {$x <= [$die xMin] / $dbu + 1} {
    set found west
  } else {
    set found east
  }
  set wanted unknown
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$found ne $wanted} {
    fail "pin $name is on the $found edge, not $wanted"
    continue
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
  if {[regexp {^(clk_core|rst_core_n|clk_port|rst_port_n)$} $name] && abs($x - $middle) > 50} {
    fail [format "pin %s is %.1f um from the middle of its edge" $name [expr {$x - $middle}]]
  }
  if {[string match host_* $name] && $x > $row_x0} {
    fail "pin $name is not west of the sram row"
  }
  if {[regexp {^(apb_|clk_apb$|rst_apb_n$)} $name] && $x < $row_x1} {
    fail "pin $name is not east of the sram row"
  }
}
puts "$pins signal pins checked"

# routing layers in the settings and in the database
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
foreach {variable layer} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
  if {![regexp "export $variable = (\\S+)" $settings -> value]} {
    fail "$variable is not set in the flow settings"
  } elseif {$value ne $layer} {
    fail "$variable is $value, not $layer"
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "met5" && !$supply} {
        fail "signal net [$net getName] has a met5 shape"
      }
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    fail "$supply grid: $message"
  }
}

# scan twins
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(df|edf|dl[xr])} $master]} {
    incr plain
    if {$plain <= 10} {
      fail "[$inst getName] is a $master without scan"
    }
  } elseif {[regexp {__s(df|edf)} $master]} {
    incr scan
  }
}
puts "$scan scan flops, $plain without scan"
if {$plain > 10} {
  fail "[expr {$plain - 10}] more flops without scan"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
