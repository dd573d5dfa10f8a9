# core box, srams and pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
set slice [expr {($x1 - $x0) / 8}]
set port_net [[$block findBTerm clk_core] getNet]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

set logic_top $y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set logic_top [expr {min($logic_top, [$box yMin] / double($dbu))}]
    if {[$box xMin] / double($dbu) < $pin_x && [$box xMax] / double($dbu) > $pin_x} {
      error "clock trunk: [$inst getName] stands under the clk_core pin, so the drop has no channel"
    }
  }
}
if {$logic_top - $y0 < 100} {
  error "clock trunk: no logic region under the srams (lowest sram at $logic_top um)"
}
set middle_x [expr {($x0 + $x1) / 2}]
set trunk_y [expr {($y0 + $logic_top) / 2}]

# leaves by slice
set columns [dict create]
foreach leaf $leaves {
  set column [expr {min(7, max(0, int(([lindex $leaf 0] - $x0) / $slice)))}]
  dict lappend columns $column $leaf
}

# clusters of up to 12 leaves within 300 um, each on a clkbuf_16 driven
# straight from a slice tap
set slice_parts [dict create]
dict for {column members} $columns {
  set groups {}
  set lone {}
  foreach group [bisect $members 12 300] {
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

  # Each slice tap drives up to six clusters within 400 um. Clusters beside
  # the srams lie 400 to 1,300 um from the slice's centre, so their taps take
  # two clusters each to stay level with the rest.
  set south {}
  set north {}
  foreach group $groups {
    if {[lindex $group 1] > $logic_top} {
      lappend north $group
    } else {
      lappend south $group
    }
  }
  set parts {}
  foreach {members limit span} [list $south 6 400 $north 2 300] {
    if {[llength $members] > 0} {
      lappend parts {*}[bisect $members $limit $span]
    }
  }

  dict set slice_parts $column $parts
}

# trunk
# The root under the pin drives the drop down the channel to the middle of
# the logic region. Each half buffer drives two slice widths to its quarter
# point, where the quarter buffers drive forks of one slice width and two
# halves to the centres of the half's four slices. A slice pair gets a fork
# for every 12 of its slice taps, each fork running the whole way.
set root_net [clock_stage clk_core_root $pin_x [expr {$y1 - 10}] $port_net]
set taps 0
set clusters 0
foreach side {west east} direction {-1 1} {
  set half_net [clock_stage clk_core_${side} $middle_x $trunk_y $root_net]
  set quarter_x [expr {$middle_x + 2 * $direction * $slice}]
  foreach pair {inner outer} sign {-1 1} {
    set eighth_x [expr {$quarter_x + $sign * $direction * $slice}]
    set columns_here {}
    set count 0
    foreach step {-0.5 0.5} {
      set column [expr {int(($eighth_x + $step * $slice - $x0) / $slice)}]
      lappend columns_here $column
      if {[dict exists $slice_parts $column]} {
        incr count [llength [dict get $slice_parts $column]]
      }
    }
    set fork_nets {}
    for {set fork 0} {$fork < max(1, ($count + 11) / 12)} {incr fork} {
      lappend fork_nets [clock_stage clk_core_${side}_${pair}_$fork $quarter_x $trunk_y $half_net]
    }

    # slice taps stand together at the slice's centre
    set turn 0
    foreach column $columns_here {
      if {![dict exists $slice_parts $column]} {
        continue
      }
      set slice_x [expr {$x0 + ($column + 0.5) * $slice}]
      set tap 0
      foreach part [dict get $slice_parts $column] {
        set fork_net [lindex $fork_nets [expr {$turn % [llength $fork_nets]}]]
        set tap_net [clock_stage clk_core_slice_${column}_$tap $slice_x $trunk_y $fork_net]
        foreach cluster $part {
          lassign $cluster x y group
          move_pins $group [clock_stage clk_core_cluster_$clusters $x $y $tap_net]
          incr clusters
        }
        incr turn
        incr tap
        incr taps
      }
    }
  }
}
puts "clock: trunk at y $trunk_y um, $taps slice taps, $clusters cluster buffers"
