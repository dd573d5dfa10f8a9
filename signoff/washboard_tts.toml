include = ["signoff/washboard_tts.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# the layout after the third eco round (flow/eco3.tcl); the extractions
# ahead of the first and third rounds read the layouts before them with
# -D stage=base and -D stage=eco2
[vars]
stage = "eco3"

[files]
synth = "build/flow/results/sky130hd/washboard_tts/base/1_synth.v"
odb = "build/flow/results/sky130hd/washboard_tts/$stage/6_final.odb"
gds = "build/flow/results/sky130hd/washboard_tts/$stage/6_final.gds"

[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "host_rx_keep[0]"]
reason = "only word accesses exist on APB, and a valid keep starts at bit 0, so bit 0 is always 1"

[[allow]]
what = "constant_output"
names = ["host_tx_keep[0]"]
reason = "a valid keep starts at bit 0, so bit 0 is 1 on every word"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after placement"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*/u_sram/addr0*", "*/u_sram/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of transition, which no sky130hd driver reaches at ss_100C_1v60; the pins are held to the SDC's limit instead"

# clock domain crossings of the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_rx_fifo.wr_gray", "g_port[*].u_rx_fifo.rd_gray", "g_port[*].u_rx_fifo.rd_bin",
        "g_port[*].u_tx_fifo.wr_gray", "g_port[*].u_tx_fifo.rd_gray", "g_port[*].u_tx_fifo.rd_bin"]
modes = ["func"]
reason = "Gray pointers of the port FIFOs into two-stage synchronizers; synthesis merged the top Gray bit of the read pointer with the binary count's top bit, which it equals"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_dispatcher.launch_toggle", "g_port[*].u_rmii_tx.end_toggle", "g_port[*].u_rmii_rx.sfd_toggle"]
modes = ["func"]
reason = "toggle events between a dispatcher and its transmitter in both directions (launch, frame end), and from a receiver's start-of-frame detection to the core, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_port_hold_rst_sync.stage2_reg"]
modes = ["func"]
reason = "the port side's reset, read by the core as link_up through a two-stage synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
# core_closed drives the bridge's output port closed, whose name the register
# takes in the flat netlist
from = ["u_apb_bridge.apb_req", "u_apb_bridge.apb_closed", "u_apb_bridge.core_ack", "u_apb_bridge.core_in_reset",
        "u_apb_bridge.core_down", "u_apb_bridge.closed"]
modes = ["func"]
reason = "request and acknowledge of the APB bridge's four-phase handshake, and the link bits by which each side learns of the other's reset, each into a two-stage synchronizer of the receiving clock and reset"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_rx_fifo.g_entry[*].word", "g_port[*].u_tx_fifo.g_entry[*].word"]
to = ["g_port[*].u_rx_fifo.rd_data", "g_port[*].u_tx_fifo.rd_data"]
modes = ["func"]
reason = "FIFO words, written one entry ahead and read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_wdata", "u_apb_bridge.apb_addr_hold"]
to = ["u_registers.tb_write", "u_registers.tb_wdata", "u_registers.tb_addr"]
modes = ["func"]
reason = "APB request held in the bridge from before its request bit rises until the acknowledge returns, taken on the core clock after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_err_hold", "u_apb_bridge.core_rdata_hold"]
to = ["u_apb_bridge.pslverr", "u_apb_bridge.prdata"]
modes = ["func"]
reason = "read data and error held on the core side from before the acknowledge rises until the next request, taken on the APB clock after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_rst_sync.*"]
modes = ["func"]
reason = "rst_apb_n clears only the APB reset synchronizer, whose output alone resets the APB registers. The core learns of the reset through the bridge's link synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_rst_sync.*", "u_link_port_rst_sync.*"]
modes = ["func"]
reason = "rst_core_n clears the core reset synchronizer, whose output alone resets the core registers, and the port one, which resets every port register. The APB side learns of the reset through the bridge's link synchronizers."

[[crossing]]
scheme = "reset"
from = ["rst_port_n"]
to = ["u_link_port_rst_sync.*"]
modes = ["func"]
reason = "rst_port_n clears only the port reset synchronizer, which resets every port register. The core learns of the reset through its own synchronizer of the port reset."

# the cases of the faults mended after the rtl freeze, beside the twelve
# runs of the main bench
[[extra_bench]]
top = "washboard_tts_tb"
files = ["tb/wtts_model_pkg.sv", "tb/washboard_tts_tb.sv"]
plusargs = ["+test=host_rate +phase_ps=2900", "+test=launch +phase_ps=8700", "+test=drift +phase_ps=25900",
            "+test=search +phase_ps=9700", "+test=state_clear +phase_ps=21100", "+test=state_sent +phase_ps=4300",
            "+test=flow_change +phase_ps=12700", "+test=flow_change_commit +phase_ps=26500"]
