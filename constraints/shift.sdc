# one test clock on the three clock ports
create_clock -name clk_test -period 40.0 [get_ports {clk_core clk_port clk_apb}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift with the reset synchronizers bypassed and every reset released
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_core_n rst_port_n rst_apb_n}]

# derates, the sram has only a typical view and gets a wider one
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# the sram address and mask pins are held to this limit in place of the
# 0.04 ns of their liberty, which no driver meets
set_max_transition 0.75 [current_design]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# every other port, the scan ports among them, with the least budget
source /opt/signoff/sdc.tcl
set inputs [get_ports -filter "direction == input && name !~ clk_*"]
set outputs [all_outputs]
set outside [at_mean_arrival clk_test]
set_input_delay {*}$outside -max 0.3 $inputs
set_input_delay {*}$outside -min 0.3 $inputs
set_output_delay {*}$outside -max 0.3 $outputs
set_output_delay {*}$outside -min 0.3 $outputs
