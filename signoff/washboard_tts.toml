include = ["signoff/washboard_tts.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/washboard_tts/base/1_synth.v"
odb = "build/flow/results/sky130hd/washboard_tts/base/6_final.odb"
gds = "build/flow/results/sky130hd/washboard_tts/base/6_final.gds"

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
