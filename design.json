{
  "top": "lsu",
  "files": [
    "rtl/lsu_sync.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_sram_data.sv",
    "rtl/lsu_sram_tag.sv",
    "rtl/lsu_sram_buffer.sv",
    "rtl/lsu_cdc_handshake.sv",
    "rtl/lsu_apb.sv",
    "rtl/lsu_sensor_if.sv",
    "rtl/lsu_bank_claim.sv",
    "rtl/lsu_lookup_table.sv",
    "rtl/lsu_load_pipe.sv",
    "rtl/lsu_load_queue.sv",
    "rtl/lsu_miss.sv",
    "rtl/lsu_tag_write.sv",
    "rtl/lsu_invalidate.sv",
    "rtl/lsu_store_port.sv",
    "rtl/lsu_gather_buffer.sv",
    "rtl/lsu_store_lookup.sv",
    "rtl/lsu_drain.sv",
    "rtl/lsu_l2_request.sv",
    "rtl/lsu_core.sv",
    "rtl/lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lsu_tb",
    "files": ["tb/sensor_stimulus_pkg.sv", "tb/lsu_model.sv", "tb/lsu_l2_model.sv", "tb/lsu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=hazards",
      "+test=coherence",
      "+test=errors",
      "+test=sensor",
      "+test=resets +verilator+rand+reset+2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=parity_retire",
      "+test=inv_stream,reset_events",
      "+test=throughput_limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lsu_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "droop_temp_sensor"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lsu.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
