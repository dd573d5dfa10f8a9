set block [ord::get_db_block]
set geometry [floorplan_geometry]
lassign [dict get $geometry core] x0 y0 x1 y1
set slice [dict get $geometry slice]
set dbu [$block getDbUnitsPerMicron]

# clk_port leaves
set port_net [[$block findBTerm clk_port] getNet]
lassign [clock_sinks clk_port] gates free
set leaves {}
foreach gate $gates {
  lappend leaves {*}[clone_gate $gate clk_port]
}
set gate_leaves [llength $leaves]
lappend leaves {*}[leaf_buffers $free clk_port]
puts "clock: clk_port [llength $gates] gates in $gate_leaves copies, [expr {[llength $leaves] - $gate_leaves}] free leaf buffers"

# a root at the pin for each half of the band drives two side buffers in the
# middle of its four slices, one for the taps of the two slices west of it
# and one for the two east of it; the taps lie 0.5 and 1.5 slices from the
# middle, so every tap sees the same wire. One buffer for all four slices
# drove the 23 taps of the crowded west half over 2,087 um of met3 (r21):
# 0.905 ns of slew at ss on the global routes against the 0.75 ns limit,
# and no repair touches a clock net.
set pin_box [[$block findBTerm clk_port] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set band_y [expr {$y0 + $::env(SOUTH_BAND) / 2.0}]
set side_nets [dict create]
foreach half {0 1} {
  set root_net [clock_stage clk_port_root_$half $pin_x [expr {$y0 + 5}] $port_net]
  set middle [expr {$x0 + (4 * $half + 2) * $slice}]
  foreach side {0 1} {
    dict set side_nets [expr {2 * $half + $side}] \
      [clock_stage clk_port_half_${half}_$side [expr {$middle + 6 * $side - 3}] $band_y $root_net]
  }
}

# leaves by slice, in clusters of up to 12 within 300 um; a leaf far from the
# others joins the nearest cluster, since a light cluster of its own is early
set columns [dict create]
foreach leaf $leaves {
  set column [expr {min(7, max(0, int(([lindex $leaf 0] - $x0) / $slice)))}]
  dict lappend columns $column $leaf
}
set clusters 0
set taps 0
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
  # a tap for every six clusters, the clusters shared evenly, since the most
  # crowded slice holds several times the clusters of the lightest
  set half_net [dict get $side_nets [expr {$column / 2}]]
  set tap_x [expr {$x0 + ($column + 0.5) * $slice}]
  set tap_count [expr {([llength $groups] + 5) / 6}]
  foreach part [bisect $groups [expr {max(1, ([llength $groups] + $tap_count - 1) / $tap_count)}] 100000] {
    set tap_net [clock_stage clk_port_tap_$taps $tap_x $band_y $half_net]
    incr taps
    foreach entry $part {
      lassign $entry x y group
      move_pins $group [clock_stage clk_port_cluster_$clusters $x $y $tap_net]
      incr clusters
    }
  }
}
puts "clock: clk_port $taps slice taps, $clusters cluster buffers"
