{
  "top": "htp_core",
  "files": [
    "build/b1/src/rtl/htp_sync.v",
    "build/b1/src/rtl/htp_reset_sync.v",
    "build/b1/src/rtl/htp_clock_gate.v",
    "build/b1/src/rtl/htp_sram_512x32.v",
    "build/b1/src/rtl/htp_framer.v",
    "build/b1/src/rtl/htp_equalizer.v",
    "build/b1/src/rtl/htp_divider.v",
    "build/b1/src/rtl/htp_normalizer.v",
    "build/b1/src/rtl/htp_orbit.v",
    "build/b1/src/rtl/htp_turn_buffer.v",
    "build/b1/src/rtl/htp_async_fifo.v",
    "build/b1/src/rtl/htp_packet.v",
    "build/b1/src/rtl/htp_core.v"
  ],
  "inc": ["build/b1/src/rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "link_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "link_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "htp_tb",
    "files": ["tb/sram_model.v", "build/b1/src/model/htp_model.sv", "build/b1/src/tb/htp_tb.sv"],
    "inc": ["build/b1/src/rtl", "build/b1/src/model"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=core_reset",
      "+test=link_reset",
      "+test=freeze",
      "+test=malformed",
      "+test=busy_readback,turns",
      "+test=in_flight,threshold",
      "+test=average,isolated",
      "+test=kick",
      "+test=kick_after_reset",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/b1/src/model/htp_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
