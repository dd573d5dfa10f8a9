source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# memories become registers word by word, without widening, and state
# machines keep their encoding, so that every flop keeps the name and the
# meaning of its rtl register and the comparison with the rtl can pair them
yosys proc
memory -nowiden

# coarse synthesis with every unit kept apart, so that equal registers of the
# eight port slices are never merged into one flop that serves the whole die
synth -nofsm -run coarse:fine
keep_hierarchy
synth -nofsm -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -nofsm -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
splitnets
renames -wire t:*DFF*
opt -purge

# clock gates
set gate_cell $::env(CLOCK_GATE_CELL)
setattr -set wrapper_gate 1 t:sky130_fd_sc_hd__sdlclkp_*
clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# flat netlist with the instance paths of the design
scratchpad -set flatten.separator /
setattr -mod -unset keep_hierarchy
flatten
yosys cd $::env(DESIGN_NAME)

# the inferred gates take their test enable from the scan enable port
set inferred [tee -q -s result.string select -list t:$gate_cell a:wrapper_gate %d]
foreach path [split [string trim $inferred] "\n"] {
  set name [string range $path [expr {[string first / $path] + 1}] end]
  connect -port $name SCE scan_en
}
yosys cd ..
opt_clean -purge

# ties and reports
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
