{
  "top": "prq",
  "files": [
    "rtl/prq_pkg.sv",
    "rtl/prq_clock_gate.sv",
    "rtl/prq_sync.sv",
    "rtl/prq_reset_sync.sv",
    "rtl/prq_sram_1p_256x128.sv",
    "rtl/prq_sram_2p_128x64.sv",
    "rtl/prq_sram_2p_64x64.sv",
    "rtl/prq_map.sv",
    "rtl/prq_ingest.sv",
    "rtl/prq_track_bank.sv",
    "rtl/prq_tracker.sv",
    "rtl/prq_ring.sv",
    "rtl/prq_writer.sv",
    "rtl/prq_resp.sv",
    "rtl/prq_csr_regs.sv",
    "rtl/prq_csr_counters.sv",
    "rtl/prq_csr_core.sv",
    "rtl/prq_csr.sv",
    "rtl/prq_event_core.sv",
    "rtl/prq_event_link.sv",
    "rtl/prq_event.sv",
    "rtl/prq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "prq_tb",
    "files": ["tb/prq_tb_pkg.sv", "tb/prq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ready",
      "+test=rings",
      "+test=tracker",
      "+test=bank",
      "+test=tailread",
      "+test=regs",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reprogram",
      "+test=model_tracker",
      "+test=model_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prq_ref.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/prq_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
