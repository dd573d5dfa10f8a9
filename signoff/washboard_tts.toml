include = ["signoff/washboard_tts.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# the layout after the eco round; its extraction reads the routed layout
# before it with -D stage=base
[vars]
stage = "eco"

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
from = ["g_port[*].u_dispatcher.launch_toggle", "g_port[*].u_rmii_rx.sfd_toggle"]
modes = ["func"]
reason = "toggle events between a dispatcher and its transmitter, and from a receiver's start-of-frame detection to the core, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.apb_req", "u_apb_bridge.apb_toggle", "u_apb_bridge.core_ack", "u_apb_bridge.core_toggle"]
modes = ["func"]
reason = "request and acknowledge toggles of the APB bridge's four-phase handshake, each into a two-stage synchronizer"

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
reason = "APB request held in the bridge from before its request toggle until the acknowledge returns, taken on the core clock after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_err_hold", "u_apb_bridge.core_rdata_hold"]
to = ["u_apb_bridge.pslverr", "u_apb_bridge.prdata"]
modes = ["func"]
reason = "read data and error held on the core side from before the acknowledge toggle until the next request, taken on the APB clock after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_port_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage reset synchronizers of the domains it resets"
