set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match *clkbuf* $master] || [string match *__buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  error "clock net [$net getName] is too deep"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# the net that a port feeds after its input buffer, if it has one
proc input_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match *buf_* [$master getName]] && [$iterm isInputSignal]} {
      set out [[$iterm getInst] findITerm X]
      if {[$out getNet] ne "NULL"} {
        return [$out getNet]
      }
    }
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order along a hilbert curve over the flops' bounding box, which keeps each
# link short; rows taken in turn gave links of about 100 um
proc hilbert_index {x y order} {
  set index 0
  set cells [expr {1 << $order}]
  for {set side [expr {$cells >> 1}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$cells - 1 - $x}]
        set y [expr {$cells - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_order {insts} {
  set order 10
  set cells [expr {1 << $order}]
  set points [lmap inst $insts {concat [location $inst] $inst}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set gx [expr {min($cells - 1, ($x - $x0) * $cells / $span)}]
    set gy [expr {min($cells - 1, ($y - $y0) * $cells / $span)}]
    lappend keyed [list [hilbert_index $gx $gy $order] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# scan flops by clock tree
set flops [dict create clk_port {} clk_apb {} clk_core {}]
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__sdf* $master]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
      error "flop [$inst getName] is clocked from $root"
    }
    dict lappend flops $root $inst
  } elseif {[string match sky130_fd_sc_hd__df* $master] || [string match sky130_fd_sc_hd__edf* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}
set total 0
dict for {root list} $flops {
  puts "scan: $root [llength $list] flops"
  incr total [llength $list]
}

# port flops split west to east, the apb corner joins the chain above it,
# and core strips west to east make each chain up to the same length
proc by_x {insts} {
  set keyed [lmap inst $insts {list [lindex [location $inst] 0] $inst}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}
set port_sorted [by_x [dict get $flops clk_port]]
set core_sorted [by_x [dict get $flops clk_core]]
set apb [dict get $flops clk_apb]
set apb_x 0
foreach inst $apb {
  incr apb_x [lindex [location $inst] 0]
}
lassign [ord::get_die_area] - - die_x1 -
set apb_chain [expr {min($chain_count - 1, int(($apb_x / max(1, [llength $apb])) / ($die_x1 * $dbu) * $chain_count))}]

set port_count [llength $port_sorted]
set core_start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set port_first [expr {$port_count * $chain / $chain_count}]
  set port_last [expr {$port_count * ($chain + 1) / $chain_count - 1}]
  set segments [list [list clk_port [lrange $port_sorted $port_first $port_last]]]
  set used [expr {$port_last - $port_first + 1}]
  if {$chain == $apb_chain} {
    lappend segments [list clk_apb $apb]
    incr used [llength $apb]
  }
  set core_length [expr {$length - $used}]
  if {$core_length < 1} {
    error "chain $chain has no room for core flops"
  }
  lappend segments [list clk_core [lrange $core_sorted $core_start [expr {$core_start + $core_length - 1}]]]
  incr core_start $core_length
  lappend chains $segments
}
if {$core_start != [llength $core_sorted]} {
  error "core flops left over: $core_start of [llength $core_sorted] placed in chains"
}

# scan enable after its input buffer
set enable_net [input_net [port_net $block scan_en]]

set lockups 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  set clocks {}
  set previous ""
  foreach segment [lindex $chains $chain] {
    lassign $segment root insts
    set forward [curve_order $insts]
    set backward [lreverse $forward]
    if {$previous ne "" && [distance $previous [lindex $backward 0]] < [distance $previous [lindex $forward 0]]} {
      set forward $backward
    }
    foreach inst $forward {
      lappend order $inst
      lappend clocks $root
    }
    set previous [lindex $order end]
  }

  # no chain ends on the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {[string match *stage1_reg* [[lindex $order $swap] getName]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $order $swap]
    set moved_clock [lindex $clocks $swap]
    set order [lreplace $order $swap $swap]
    set clocks [lreplace $clocks $swap $swap]
    lappend order $moved
    lappend clocks $moved_clock
  }

  # scan input, after a buffer at the port
  set in_net [port_net $block "scan_in\[$chain\]"]
  set source_net [input_net $in_net]
  if {$source_net eq $in_net} {
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    set source_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $source_net
    set first [lindex $order 0]
    lassign [location $first] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  set previous_root ""
  set previous_inst ""
  set index 0
  foreach inst $order root $clocks {
    if {$previous_root ne "" && $root ne $previous_root} {
      # lockup latch on the launching flop's clock, open while it is low
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockups"]
      [$latch findITerm D] connect $source_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [location $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set source_net $latch_net
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $source_net
    set scan_enable [$inst findITerm SCE]
    if {[$scan_enable getNet] ne "NULL"} {
      $scan_enable disconnect
    }
    $scan_enable connect $enable_net

    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_chain_${chain}_$index"]
    }
    set source_net [$q getNet]
    set previous_root $root
    set previous_inst $inst
    incr index
  }

  # scan output, through a buffer that replaces its tie
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver [net_driver $out_net]
  if {$driver ne "" && [string match *buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $out_net
  }
  [$buffer findITerm A] connect $source_net
  lassign [location $previous_inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set span 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    incr span [distance [lindex $order [expr {$index - 1}]] [lindex $order $index]]
  }
  lappend report [list $chain [llength $order] [[lindex $order end] getName] [expr {$span / double($dbu)}]]
}

# ties left without loads
foreach inst [$block getInsts] {
  if {[string match *conb* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      puts "scan: removing unused tie [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}

# scan enable tree by place; the enable is held constant in both modes, so
# only slew and capacitance count and the tree needs no balance
proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# a group above the limit or wider than the span is cut at the median of its
# longer side
proc place_groups {points limit span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || ([llength $points] <= $limit && max($width, $height) <= $span)} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {[llength $points] / 2}]
  return [concat [place_groups [lrange $points 0 [expr {$cut - 1}]] $limit $span] \
    [place_groups [lrange $points $cut end] $limit $span]]
}

# buffers are kept off the srams, where legalisation would move them far
set ::enable_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::enable_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc enable_buffer {master name x y} {
  set block [ord::get_db_block]
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  foreach box $::enable_keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$left - $margin}] $y [expr {$x - $left}]] \
        [list [expr {$right + $margin}] $y [expr {$right - $x}]] \
        [list $x [expr {$bottom - $margin}] [expr {$y - $bottom}]] \
        [list $x [expr {$top + $margin}] [expr {$top - $y}]]]
      lassign [lindex [lsort -integer -index 2 $moves] 0] x y
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  return $buffer
}

# a load farther than the reach from its driver gets repeaters along the way,
# since the placement estimate runs on met1 and a long branch alone breaks the
# slew limit at ss
proc enable_link {driver load {prefix scan_en_repeater}} {
  set reach [expr {500 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [location $driver] x0 y0
  lassign [location [$load getInst]] x1 y1
  set steps [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $reach)}]
  set net [[$driver findITerm X] getNet]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
    set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    set repeater [enable_buffer sky130_fd_sc_hd__buf_8 ${prefix}_[incr ::enable_repeaters] $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $load disconnect
  $load connect $net
}

set enable_points {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_points [concat [location [$iterm getInst]] [list $iterm]]
  }
}
set enable_pins [llength $enable_points]

# leaves take up to 12 pins within 80 um, which leaves room for the clock gate
# copies that join the nearest leaf later; the levels above take up to 16
# leaves within 400 um, then up to four within a span that doubles until one
# group is left
set ::enable_repeaters 0
set levels {{leaf sky130_fd_sc_hd__buf_4 12 80} {middle sky130_fd_sc_hd__buf_8 16 400}}
set span 1000
set level_count 0
while {[llength $enable_points] > 1 || $level_count < 2} {
  if {$level_count < 2} {
    lassign [lindex $levels $level_count] kind master limit span_um
  } else {
    lassign [list upper_$level_count sky130_fd_sc_hd__buf_16 4 $span] kind master limit span_um
    set span [expr {2 * $span}]
  }
  set next {}
  set index 0
  foreach group [place_groups $enable_points $limit [expr {$span_um * $dbu}]] {
    set buffer [enable_buffer $master scan_en_${kind}_$index {*}[centre $group]]
    foreach point $group {
      enable_link $buffer [lindex $point 2]
    }
    lappend next [concat [location $buffer] [list [$buffer findITerm A]]]
    incr index
  }
  puts "scan: scan enable level $kind, $index buffers"
  set enable_points $next
  incr level_count
}

# root at the pin
set enable_root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] scan_en_buffer]
[$enable_root findITerm A] connect $enable_net
[$enable_root findITerm X] connect [odb::dbNet_create $block scan_en_trunk]
set pin_box [[$block findBTerm scan_en] getBBox]
$enable_root setLocation [$pin_box xMin] [$pin_box yMin]
$enable_root setPlacementStatus PLACED
enable_link $enable_root [lindex $enable_points 0 2]
puts "scan: scan enable to $enable_pins pins in $level_count levels, $::enable_repeaters repeaters"

foreach line $report {
  lassign $line chain length last span
  puts "scan: chain $chain length $length, links [format %.0f $span] um, ends at $last"
}
puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
