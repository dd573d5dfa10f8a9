# One-SRAM routing case of review row F-12, from a placed database
#   IN_ODB=.../3_place.odb SRAM_INST='u_flow_tables\/u_cfg_ram_hi\/u_sram' \
#     openroad -no_init -exit -threads 4 scripts/sram_edge_case.tcl
# Keeps one SRAM, the cells on its port 0 data-edge nets (din0, dout0,
# wmask0, addr0[1:0]) and the taps, routes them with the flow's layer
# adjustments, and reports the router's violations after eight iterations
# in sram_edge_drc.rpt. A diagnosis aid of runs/r19 and runs/r21, no check.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set sram [$block findInst $::env(SRAM_INST)]
if {$sram eq "NULL"} {
  error "no instance $::env(SRAM_INST)"
}
set keep [dict create [$sram getName] 1]
set nets 0
foreach iterm [$sram getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(din0|dout0|wmask0|addr0\[[01]\])} [[$iterm getMTerm] getName]]} {
    incr nets
    foreach other [$net getITerms] {
      dict set keep [[$other getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
  }
}
puts "sram edge case: $nets nets, [dict size $keep] cells"
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
set_routing_layers -signal met1-met4
global_route -allow_congestion
detailed_route -droute_end_iter 8 -verbose 1 -output_drc sram_edge_drc.rpt
