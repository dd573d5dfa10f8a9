# clocks
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_port -period 20.0 [get_ports clk_port]
create_clock -name clk_apb -period 25.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_port]
set_clock_uncertainty -setup 0.75 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_port clk_apb}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift and the reset bypass are off in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set rmii_in [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}]
set rmii_out [get_ports {rmii_txd[*] rmii_tx_en[*]}]
set outside [at_mean_arrival clk_port]
set_input_delay {*}$outside -max 8.0 $rmii_in
set_input_delay {*}$outside -min 0.3 $rmii_in
set_output_delay {*}$outside -max 8.0 $rmii_out
set_output_delay {*}$outside -min 0.3 $rmii_out

set host_in [get_ports {host_rx_data[*] host_rx_keep[*] host_rx_last host_rx_valid host_tx_ready}]
set host_out [get_ports {host_rx_ready host_tx_data[*] host_tx_keep[*] host_tx_last host_tx_valid host_irq}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 6.0 $host_in
set_input_delay {*}$outside -min 0.3 $host_in
set_output_delay {*}$outside -max 6.0 $host_out
set_output_delay {*}$outside -min 0.3 $host_out

set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 12.0 $apb_in
set_input_delay {*}$outside -min 0.3 $apb_in
set_output_delay {*}$outside -max 12.0 $apb_out
set_output_delay {*}$outside -min 0.3 $apb_out

# test ports, held by case analysis or not yet in a chain
set test_in [get_ports {test_mode scan_en}]
set test_out [get_ports {scan_out[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 0.3 $test_in
set_input_delay {*}$outside -min 0.3 $test_in
set_output_delay {*}$outside -max 0.3 $test_out
set_output_delay {*}$outside -min 0.3 $test_out

# every chain starts among the clk_port registers
set scan_in [get_ports {scan_in[*]}]
set outside [at_mean_arrival clk_port]
set_input_delay {*}$outside -max 0.3 $scan_in
set_input_delay {*}$outside -min 0.3 $scan_in

# crossings, each bounded from its source register to its first destination
# register with the clock latencies left out, and without a hold check

# gray pointers, below the core period so that a pointer is never sampled two
# counts apart; synthesis merges the top gray bit with the binary one, so the
# binary pointers are named as sources too
set pointer_from [get_pins {*_fifo/wr_gray*/CLK *_fifo/wr_bin*/CLK *_fifo/rd_gray*/CLK *_fifo/rd_bin*/CLK}]
set pointer_to [get_pins {*_fifo/u_*_gray_sync/stage1_reg*/D}]
set_max_delay 10.0 -ignore_clock_latency -from $pointer_from -to $pointer_to
set_false_path -hold -from $pointer_from -to $pointer_to

# fifo storage, written one write cycle and two read cycles before its pointer is seen
set storage_from [get_pins {*_fifo/g_entry*.word*/CLK}]
set storage_to [get_pins {*_fifo/rd_data*/D}]
set_max_delay 20.0 -ignore_clock_latency -from $storage_from -to $storage_to
set_false_path -hold -from $storage_from -to $storage_to

# delimiter and launch toggles, inside the stamp and launch budgets
set toggle_from [get_pins {*u_rmii_rx/sfd_toggle*/CLK *u_dispatcher/launch_toggle*/CLK *u_rmii_tx/end_toggle*/CLK}]
set toggle_to [get_pins {*u_sfd_sync/u_sync/stage1_reg*/D *u_launch_sync/u_sync/stage1_reg*/D
  *u_end_sync/u_sync/stage1_reg*/D}]
set_max_delay 6.0 -ignore_clock_latency -from $toggle_from -to $toggle_to
set_false_path -hold -from $toggle_from -to $toggle_to

# apb request, acknowledge and link bits, below the core period
set handshake_from [get_pins {u_apb_bridge/apb_req*/CLK u_apb_bridge/apb_closed*/CLK u_apb_bridge/core_ack*/CLK
  u_apb_bridge/core_in_reset*/CLK u_apb_bridge/core_down*/CLK u_apb_bridge/closed*/CLK}]
set handshake_to [get_pins {u_apb_bridge/u_*_sync/stage1_reg*/D}]
set_max_delay 10.0 -ignore_clock_latency -from $handshake_from -to $handshake_to
set_false_path -hold -from $handshake_from -to $handshake_to

# apb address, write data and read data, held for two destination cycles
# before the bit that qualifies them is seen; the write data and direction
# registers take the names of the bridge outputs they drive
set request_from [get_pins {u_apb_bridge/apb_addr_hold*/CLK u_apb_bridge/req_w*/CLK}]
set_max_delay 20.0 -ignore_clock_latency -from $request_from -to [get_clocks clk_core]
set_false_path -hold -from $request_from -to [get_clocks clk_core]
set answer_from [get_pins {u_apb_bridge/core_*_hold*/CLK}]
set_max_delay 20.0 -ignore_clock_latency -from $answer_from -to [get_clocks clk_apb]
set_false_path -hold -from $answer_from -to [get_clocks clk_apb]

# raw resets to their synchronizers, asserted asynchronously and released
# through two flops
set reset_from [get_ports {rst_core_n rst_port_n rst_apb_n}]
set reset_to [get_pins {u_*_rst_sync/stage*_reg*/RESET_B}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_from -to $reset_to
set_false_path -hold -from $reset_from -to $reset_to

# the port side's reset read by the core as link_up, below the core period
set link_from [get_pins {u_link_port_hold_rst_sync/stage2_reg*/CLK}]
set link_to [get_pins {u_link_up_sync/stage1_reg*/D}]
set_max_delay 10.0 -ignore_clock_latency -from $link_from -to $link_to
set_false_path -hold -from $link_from -to $link_to
