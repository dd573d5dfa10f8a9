{
  "top": "washboard_tts",
  "files": [
    "rtl/wtts_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/toggle_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/cdc_fifo.sv",
    "rtl/rmii_rx.sv",
    "rtl/rmii_tx.sv",
    "rtl/rx_port.sv",
    "rtl/policer.sv",
    "rtl/guardian.sv",
    "rtl/frame_buffer.sv",
    "rtl/flow_tables.sv",
    "rtl/time_base.sv",
    "rtl/schedule_walker.sv",
    "rtl/dispatcher.sv",
    "rtl/host_port.sv",
    "rtl/apb_bridge.sv",
    "rtl/registers.sv",
    "rtl/washboard_tts.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_port", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_apb", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_port_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "washboard_tts_tb",
    "files": ["tb/wtts_model_pkg.sv", "tb/washboard_tts_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +phase_ps=0",
      "+test=resets +phase_ps=3100",
      "+test=rc +phase_ps=7700",
      "+test=tt_windows +phase_ps=11300",
      "+test=tt_multicast +phase_ps=15900",
      "+test=buffer +phase_ps=19100",
      "+test=pcf +phase_ps=23700",
      "+test=schedule +phase_ps=28300",
      "+test=policing +phase_ps=34900",
      "+test=settings +phase_ps=13500",
      "+test=horizon +phase_ps=5300",
      "+test=scan_reset +phase_ps=17300"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wtts_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
