{
  "top": "isolation_unit",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/cell_input.sv",
    "rtl/frame_control.sv",
    "rtl/median_unit.sv",
    "rtl/density_table.sv",
    "rtl/config_ring.sv",
    "rtl/config_sync.sv",
    "rtl/seed_buffer.sv",
    "rtl/layer_crossbar.sv",
    "rtl/isolation_engine.sv",
    "rtl/result_stage.sv",
    "rtl/isolation_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.891, "target_ns": 0.891},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "isolation_unit_tb",
    "files": ["tb/fakeregfile_128x64.sv", "tb/isolation_unit_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=seeds", "+test=paced", "+test=sums", "+test=core_reset", "+test=ring_reset", "+test=ring_load", "+test=stream_errors", "+test=stream_error_pass", "+test=zero_energy", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/isolation_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
