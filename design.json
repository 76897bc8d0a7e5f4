{
  "top": "skew_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_row_store.sv",
    "rtl/sram_inventory.sv",
    "rtl/fill_fifo.sv",
    "rtl/dispatch.sv",
    "rtl/lane.sv",
    "rtl/requote_out.sv",
    "rtl/md_pipe.sv",
    "rtl/ring_node.sv",
    "rtl/config_cdc.sv",
    "rtl/layout_revision.sv",
    "rtl/config_unit.sv",
    "rtl/skew_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.06667, "target_ns": 1.06667},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "skew_engine_tb",
    "files": ["model/skew_model.sv", "tb/skew_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=hazard", "+test=arith", "+test=ring", "+test=order",
                 "+test=core_reset", "+test=ring_reset", "+test=both_reset", "+test=mdata,status",
                 "+test=random +seed=1", "+test=model_cases", "+test=clock_stop"]
  },
  "spec": "doc/spec.rst",
  "model": "model/skew_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
