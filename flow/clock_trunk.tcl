source [file join [file dirname [info script]] geometry.tcl]
set geometry [floorplan_geometry]
lassign [dict get $geometry core] x0 y0 x1 y1
set slice [dict get $geometry slice]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock cells are kept off the srams, legalisation would move them far
set ::clock_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

proc free_spot {x y} {
  foreach box $::clock_keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$left - 4}] $y [expr {$x - $left}]] \
        [list [expr {$right + 4}] $y [expr {$right - $x}]] \
        [list $x [expr {$bottom - 4}] [expr {$y - $bottom}]] \
        [list $x [expr {$top + 4}] [expr {$top - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}

proc place_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [free_spot $x $y] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_cell $inst $x $y
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_stage {name x y input {master sky130_fd_sc_hd__clkbuf_16}} {
  set buffer [clock_cell $master ${name}_buffer $x $y]
  set net [clock_net $name]
  [$buffer findITerm A] connect $input
  [$buffer getFirstOutput] connect $net
  return $net
}

proc pin_spot {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
}

proc group_centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# a group wider than the span is cut at its widest gap, a group above the
# limit at the median of its longer side
proc bisect {members limit span} {
  if {[llength $members] < 2} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $limit && max($width, $height) <= $span} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set members [lsort -real -index $axis $members]
  set cut [expr {[llength $members] / 2}]
  if {max($width, $height) > $span} {
    set gap 0
    for {set index 1} {$index < [llength $members]} {incr index} {
      set step [expr {[lindex $members $index $axis] - [lindex $members [expr {$index - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set cut $index
      }
    }
    if {$gap < 20} {
      set cut [expr {[llength $members] / 2}]
    }
  }
  return [concat [bisect [lrange $members 0 [expr {$cut - 1}]] $limit $span] \
    [bisect [lrange $members $cut end] $limit $span]]
}

proc move_pins {members net} {
  foreach member $members {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# scan enable leaves, nearest first for each clone
set ::scan_enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    set output [$inst findITerm X]
    lappend ::scan_enable_leaves [concat [lrange [pin_spot $output] 0 1] [list [$output getNet]]]
  }
}

proc nearest_scan_enable {x y fallback} {
  set best $fallback
  set best_distance 1e9
  foreach leaf $::scan_enable_leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc enable_stage {name spot input {master sky130_fd_sc_hd__buf_4}} {
  set buffer [clock_cell $master ${name}_buffer {*}$spot]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  return $net
}

# the enable reaches a gate's clones through a buffer for each group of up to
# eight within 200 um, and one over the groups; shared unbuffered, one enable
# net spanned dozens of clones and had 16.8 ns of slew at ss, and a buf_4 over
# the groups still took 2.2 ns on 0.54 pF of wire
proc buffer_enable {gates name} {
  set net [[[lindex $gates 0] findITerm GATE] getNet]
  if {[llength $gates] < 2 || $net eq "NULL"} {
    return
  }
  set pins [lmap gate $gates {pin_spot [$gate findITerm GATE]}]
  set groups [bisect $pins 8 200]
  set input $net
  if {[llength $groups] > 1} {
    set input [enable_stage ${name}_enable [group_centre $pins] $net sky130_fd_sc_hd__buf_16]
  }
  set index 0
  foreach group $groups {
    move_pins $group [enable_stage ${name}_enable_$index [group_centre $group] $input]
    incr index
  }
}

# a gate is cloned for each group of its registers, and every copy takes its
# scan enable from the nearest leaf of the scan enable tree
proc clone_gate {gate prefix} {
  set block [ord::get_db_block]
  $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  if {$gated ne "NULL"} {
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [pin_spot $iterm]
      }
    }
  }
  if {[llength $sinks] == 0} {
    return [list [pin_spot [$gate findITerm CLK]]]
  }
  set groups [bisect $sinks $::leaf_limit $::leaf_span]
  place_cell $gate {*}[group_centre [lindex $groups 0]]
  set copies [list $gate]
  foreach group [lrange $groups 1 end] {
    set index [incr ::clone_count($prefix)]
    set clone [clock_cell sky130_fd_sc_hd__sdlclkp_4 ${prefix}_gate_$index {*}[group_centre $group]]
    set enable [[$gate findITerm GATE] getNet]
    if {$enable ne "NULL"} {
      [$clone findITerm GATE] connect $enable
    }
    set net [clock_net ${prefix}_gated_$index]
    [$clone findITerm GCLK] connect $net
    move_pins $group $net
    lappend copies $clone
  }
  set scan_enable [[$gate findITerm SCE] getNet]
  if {$scan_enable ne "NULL"} {
    foreach copy $copies {
      set pin [$copy findITerm SCE]
      set net [nearest_scan_enable {*}[lrange [pin_spot $pin] 0 1] $scan_enable]
      $pin disconnect
      $pin connect $net
    }
  }
  buffer_enable $copies ${prefix}_[$gate getName]
  return [lmap copy $copies {pin_spot [$copy findITerm CLK]}]
}

# a lone sink, mostly an sram clock pin, gets two small buffers in series,
# since with one it comes well before the gated registers
proc leaf_buffers {free prefix} {
  set leaves {}
  foreach group [bisect $free $::leaf_limit $::leaf_span] {
    set index [incr ::leaf_count($prefix)]
    set net [clock_net ${prefix}_leaf_$index]
    set master sky130_fd_sc_hd__clkbuf_4
    if {[llength $group] == 1} {
      set master sky130_fd_sc_hd__clkbuf_1
    }
    set buffer [clock_cell $master ${prefix}_leaf_buffer_$index {*}[group_centre $group]]
    [$buffer findITerm X] connect $net
    move_pins $group $net
    if {[llength $group] == 1} {
      set pad_net [clock_net ${prefix}_leaf_pad_$index]
      [$buffer findITerm A] connect $pad_net
      set buffer [clock_cell sky130_fd_sc_hd__clkbuf_1 ${prefix}_leaf_pad_buffer_$index {*}[group_centre $group]]
      [$buffer findITerm X] connect $pad_net
    }
    lappend leaves [pin_spot [$buffer findITerm A]]
  }
  return $leaves
}

proc clock_sinks {port} {
  set gates {}
  set free {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend free [pin_spot $iterm]
    }
  }
  return [list $gates $free]
}

# every register sits one cell under a leaf, a gate or a buffer for each group
# of up to 12 registers within 150 um, so gated and free registers see the
# same number of stages
set ::leaf_limit 6
set ::leaf_span 60
set port_net [[$block findBTerm clk_core] getNet]
lassign [clock_sinks clk_core] gates free
set leaves {}
foreach gate $gates {
  lappend leaves {*}[clone_gate $gate clk_core]
}
set gate_leaves [llength $leaves]
lappend leaves {*}[leaf_buffers $free clk_core]
puts "clock: [llength $gates] gates in $gate_leaves copies, [expr {[llength $leaves] - $gate_leaves}] free leaf buffers"

# a stage costs more at ss than a heavier load does, so four clkinv_16 in
# series form the trunk, an h-tree from the pin to the middle of each slice:
# a clkinv_16 takes about 0.6 times the delay of a clkbuf_16 on the same load
# at ss, and the even count keeps every sink on the port's rising edge
set inverter sky130_fd_sc_hd__clkinv_16
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set middle_y [dict get $geometry logic_middle]

# the port's driver (the SDC's buf_4) took 0.58 ns into the channel's 132 fF
# at ss (r22's placement), so a cell at the pin drives the channel down to the
# middle of the logic; eco.tcl knows it by its name
set pin_net [clock_stage clk_core_pin $pin_x [expr {$y1 - 5}] $port_net $inverter]

# a clkbuf_16 root over about 1,750 um (375 to 462 fF routed, r24) gave its
# loads 1.00 ns of slew at ss where the placement estimate saw 0.6 ns, and one
# clkinv_16 over a half's 2,230 um had 0.67 ns at its driver even in the
# estimate, so each half's run stops at its quarter point, where an inverter
# for each pair of slices drives 1.5 slices of wire to their middles
set slice_nets [dict create]
foreach side {west east} first {0 4} {
  set side_net [clock_stage clk_core_$side $pin_x $middle_y $pin_net $inverter]
  set quarter_x [expr {$x0 + ($first + 2) * $slice}]
  foreach pair [list [list $first [expr {$first + 1}]] [list [expr {$first + 2}] [expr {$first + 3}]]] {
    set pair_net [clock_stage clk_core_quarter_[lindex $pair 0] $quarter_x $middle_y $side_net $inverter]
    foreach column $pair {
      set slice_x [expr {$x0 + ($column + 0.5) * $slice}]
      dict set slice_nets $column [clock_stage clk_core_slice_$column $slice_x $middle_y $pair_net $inverter]
    }
  }
}

# the flow's repair_clock_inverters, run right after this hook, gives every
# load of a clock inverter an inverter of its own (a quarter's net then carried
# 0.76 pF, and the latest sink came at 5.1 ns), so the trunk's inverters are
# held until the tree builder has run; cts_post.tcl lets them go
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $inverter} {
    $inst setDoNotTouch 1
  }
}

# leaves by slice
set columns [dict create]
foreach leaf $leaves {
  set column [expr {min(7, max(0, int(([lindex $leaf 0] - $x0) / $slice)))}]
  dict lappend columns $column $leaf
}

# clusters of up to ten leaves, and rows of up to eight clusters
set row_bottom [lindex [dict get $geometry row] 1]
set clusters 0
set rows 0
dict for {column members} $columns {
  set groups {}
  set lone {}
  foreach group [bisect $members 10 300] {
    if {[llength $group] < 3} {
      lappend lone {*}$group
    } else {
      lappend groups [concat [group_centre $group] [list $group]]
    }
  }

  # a leaf far from the others joins the nearest cluster, since on a lightly
  # loaded cluster of its own it would come early
  foreach leaf $lone {
    lassign $leaf x y
    set best -1
    set best_distance 1e9
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      lappend groups [list $x $y [list $leaf]]
    } else {
      lset groups $best 2 [concat [lindex $groups $best 2] [list $leaf]]
    }
  }

  # clusters in the sram channels get a row of their own: their wire up the
  # channel made the top band's row the latest of its slice
  set channel {}
  set logic {}
  foreach group $groups {
    if {[lindex $group 1] > $row_bottom} {
      lappend channel $group
    } else {
      lappend logic $group
    }
  }

  # bands across the slice, each under a buffer on the slice's middle line
  set logic [lsort -real -index 1 $logic]
  set bands [expr {([llength $logic] + 7) / 8}]
  set parts {}
  for {set band 0} {$band < $bands} {incr band} {
    lappend parts [lrange $logic [expr {$band * [llength $logic] / $bands}] \
      [expr {($band + 1) * [llength $logic] / $bands - 1}]]
  }
  if {[llength $channel]} {
    lappend parts $channel
  }
  set slice_x [expr {$x0 + ($column + 0.5) * $slice}]
  set index 0
  foreach part $parts {
    set row_y [expr {min([lindex [group_centre $part] 1], $row_bottom - 10)}]
    set row_net [clock_stage clk_core_row_${column}_$index $slice_x $row_y [dict get $slice_nets $column]]
    incr index
    incr rows
    foreach entry $part {
      lassign $entry x y group
      move_pins $group [clock_stage clk_core_cluster_$clusters $x $y $row_net]
      incr clusters
    }
  }
}
puts "clock: $rows row buffers, $clusters cluster buffers"
