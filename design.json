{
  "top": "bwf",
  "files": [
    "rtl/bwf.v",
    "rtl/bwf_apb.v",
    "rtl/bwf_cal.v",
    "rtl/bwf_cal_solver.v",
    "rtl/bwf_clock_buffer.v",
    "rtl/bwf_clock_gate.v",
    "rtl/bwf_codebook.v",
    "rtl/bwf_column.v",
    "rtl/bwf_correlator.v",
    "rtl/bwf_fold.v",
    "rtl/bwf_matrix.v",
    "rtl/bwf_multiplier_rows.v",
    "rtl/bwf_product_pair.v",
    "rtl/bwf_reset_sync.v",
    "rtl/bwf_rx.v",
    "rtl/bwf_sram_256x64.v",
    "rtl/bwf_stream_in.v",
    "rtl/bwf_sync.v",
    "rtl/bwf_tx.v",
    "rtl/bwf_weights.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwf_tb",
    "files": [
      "tb/bwf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=beams",
      "+test=calibration",
      "+test=guard",
      "+test=rx",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=registers",
      "+test=saturation",
      "+test=saturation_workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bwf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/constraints/bwf_func.sdc",
      "flow/constraints/bwf_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarrier_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
