kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
# the block's share of the 3% static drop; its straps continue the chip grid,
# which keeps the other 1%
ir_drop_pct = 2
typical_view_derate_percent = 15

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_port"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# one test clock on all three clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "rmii_*"
modes = ["func"]
input_ns = [0.3, 8.0]
output_ns = [0.3, 8.0]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.3, 6.0]
output_ns = [0.3, 6.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.3, 12.0]
output_ns = [0.3, 12.0]

# other ports, minimum delay only
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.3, 0.3]
output_ns = [0.3, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 0.3]
output_ns = [0.3, 0.3]

# workload at line rate with minimum-size frames
[[goal]]
figure = "bench_egress_line_rate_pct"
min = 99.5

[[goal]]
figure = "bench_frames_lost"
max = 0

# dispatch point to first preamble dibit, 7 core plus 5 port cycles
[[goal]]
figure = "bench_max_tt_dispatch_latency_ns"
max = 193.33

# outline at the frozen RTL: ten SRAMs (2,845,380 um2) and 1,135,000 um2 of
# standard cells as scan twins at 46% starting utilization give a core of
# 8.653 mm2, 5,095 x 1,698 um at 3:1, and a die of about 5,115 x 1,718 um
[[goal]]
figure = "die_area_um2"
max = 8800000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.9
max = 3.1
