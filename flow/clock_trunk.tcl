source [file join [file dirname [info script]] geometry.tcl]
set geometry [floorplan_geometry]
lassign [dict get $geometry core] x0 y0 x1 y1
lassign [dict get $geometry buffer_row] - buffer_y - buffer_top
lassign [dict get $geometry table_row] - table_y - -
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns 8
set middle_y [expr {($buffer_top + $table_y) / 2}]

proc trunk_buffer {name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# clk_core sinks in eight columns of equal count west to east, each split at
# its median height, so that every tap drives a subtree of the same depth
set port_net [[$block findBTerm clk_core] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
}
set sinks [lsort -integer -index 0 $sinks]
set groups [dict create]
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {[llength $sinks] * $column / $columns}]
  set last [expr {[llength $sinks] * ($column + 1) / $columns - 1}]
  set members [lsort -integer -index 1 [lrange $sinks $first $last]]
  set half [expr {[llength $members] / 2}]
  dict set groups "$column south" [lrange $members 0 [expr {$half - 1}]]
  dict set groups "$column north" [lrange $members $half end]
}

# root under the pin, one branch in the middle band for each pair of
# columns, all at the same depth so that every tap sees three trunk buffers
set trunk [trunk_net clk_core_trunk]
set pin_box [[$block findBTerm clk_core] getBBox]
trunk_buffer clk_core_root [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 20}] \
  $port_net $trunk
set tap_places [dict create]
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set count [llength $members]
  dict set tap_places $key [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]]
}
set branches {}
for {set branch 0} {$branch < $columns / 2} {incr branch} {
  set branch_x 0.0
  foreach column [list [expr {2 * $branch}] [expr {2 * $branch + 1}]] {
    foreach side {south north} {
      set branch_x [expr {$branch_x + [lindex [dict get $tap_places "$column $side"] 0] / 4}]
    }
  }
  set net [trunk_net clk_core_branch_$branch]
  trunk_buffer clk_core_branch_buffer_$branch $branch_x $middle_y $trunk $net
  lappend branches $net
}

# a tap at the centre of its sinks, the tree builder completes each tap's net
set taps {}
dict for {key members} $groups {
  lassign $key column side
  lassign [dict get $tap_places $key] x y
  set net [trunk_net clk_core_tap_${column}_$side]
  trunk_buffer clk_core_tap_buffer_${column}_$side $x $y [lindex $branches [expr {$column / 2}]] $net
  foreach member $members {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $net
  }
  lappend taps [$net getName]
  puts "clock: tap ${column}_$side with [llength $members] sinks at [format {%.0f %.0f} $x $y]"
}

# no clock net gets a non-default rule: with any such net left while overflow
# stands, the global router repeats its extra iterations once for each net
# whose rule it drops (GRT-0273), which kept the r10 global route going for
# two hours; the tree builder's own rule on its root nets is turned off too
# the tree builder is given the tap nets, the other clocks' roots and the
# larger gated nets, since with a list it builds trees only for the nets
# named; a gate of the strongest size drives up to 16 registers directly,
# where the builder put three levels of buffers under every gate
set roots $taps
foreach port {clk_port clk_apb} {
  lappend roots [[[$block findBTerm $port] getNet] getName]
}
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set direct 0
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    if {[llength [$gated getITerms]] > 17} {
      lappend roots [$gated getName]
    } else {
      incr direct
    }
  }
}
puts "clock: $direct gated nets driven by their gate alone"
puts "clock: [llength $taps] clk_core taps, [llength $roots] nets for the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets [join $roots " "]]
