# the flow applies its dont-use list only after this hook, and repair_design
# below must not pick probe or low-power cells
set_dont_use $::env(DONT_USE_CELLS)

# ties apart from their neighbours, npc.2 fails where conb_1 abuts some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# rows under the sram band's hard blockages cut, and their segments tapped,
# before any cell of this stage is placed
source [file join [file dirname [info script]] row_taps.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]

# the scan enable and the long chain links get buffers before the tree
estimate_parasitics -placement
repair_design

source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] port_tree.tcl]

# no clock net gets a non-default rule: with any such net left while overflow
# stands, the global router repeats its extra iterations once for each net
# whose rule it drops (GRT-0273); the tree builder's own rule is turned off too
# clk_core and clk_port are complete here, the tree builder is given clk_apb
# and gated nets above 17 loads, since with a list it builds only the nets
# named
set roots [list [[[[ord::get_db_block] findBTerm clk_apb] getNet] getName]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 17} {
      lappend roots [$gated getName]
    }
  }
}
puts "clock: [llength $roots] nets for the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets [join $roots " "]]
