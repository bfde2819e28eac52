{
  "top": "htp_core",
  "files": [
    "rtl/htp_sync.v",
    "rtl/htp_reset_sync.v",
    "rtl/htp_clock_gate.v",
    "rtl/htp_sram_512x32.v",
    "rtl/htp_framer.v",
    "rtl/htp_equalizer.v",
    "rtl/htp_divider.v",
    "rtl/htp_normalizer.v",
    "rtl/htp_orbit.v",
    "rtl/htp_turn_buffer.v",
    "rtl/htp_async_fifo.v",
    "rtl/htp_packet.v",
    "rtl/htp_core.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "link_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "link_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "htp_tb",
    "files": ["tb/sram_model.v", "model/htp_model.sv", "tb/htp_tb.sv"],
    "inc": ["rtl", "model"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=core_reset",
      "+test=link_reset",
      "+test=freeze",
      "+test=malformed",
      "+test=in_flight",
      "+test=busy_readback",
      "+test=average",
      "+test=turns",
      "+test=threshold",
      "+test=isolated"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/htp_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
