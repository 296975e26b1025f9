{
  "top": "ps_framer",
  "files": [
    "rtl/psf_sync_bit.sv",
    "rtl/psf_reset_sync.sv",
    "rtl/psf_clock_gate.sv",
    "rtl/psf_clock_mux.sv",
    "rtl/psf_sram_128x64.sv",
    "rtl/psf_ingress.sv",
    "rtl/psf_compactor.sv",
    "rtl/psf_flush_host.sv",
    "rtl/psf_flush_core.sv",
    "rtl/psf_frame_buffer.sv",
    "rtl/psf_read_ahead.sv",
    "rtl/psf_pilot_prbs.sv",
    "rtl/psf_align.sv",
    "rtl/psf_gather.sv",
    "rtl/psf_egress.sv",
    "rtl/ps_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "host_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "host_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ps_framer_tb",
    "files": ["model/psf_model_pkg.sv", "tb/ps_framer_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=edges",
      "+test=sync",
      "+test=length",
      "+test=underflow",
      "+test=host_reset",
      "+test=core_reset",
      "+test=reset_sweep +series=pointer",
      "+test=reset_sweep +series=handshake_host_first",
      "+test=reset_sweep +series=handshake_core_first",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psf_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "tx_symbols_per_cycle", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}
