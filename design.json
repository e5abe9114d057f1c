{
  "top": "gemv_engine",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/carry_save_adder.sv",
    "rtl/carry_save_multiply.sv",
    "rtl/act_fetch.sv",
    "rtl/skip_selector.sv",
    "rtl/weight_banks.sv",
    "rtl/crossbar.sv",
    "rtl/lane.sv",
    "rtl/gemv_datapath.sv",
    "rtl/frame_tracker.sv",
    "rtl/weight_loader.sv",
    "rtl/act_loader.sv",
    "rtl/act_store.sv",
    "rtl/revision_id.sv",
    "rtl/axi_regfile.sv",
    "rtl/job_control.sv",
    "rtl/scaler.sv",
    "rtl/result_buffer.sv",
    "rtl/gemv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemv_engine_tb",
    "files": [
      "tb/gemv_engine_ref.sv",
      "tb/gemv_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/scaler_cases.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=resets",
      "+test=frames",
      "+test=axi",
      "+test=scaler",
      "+test=backpressure",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=mixed +seed=4",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gemv_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gemv_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
