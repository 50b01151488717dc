{
  "top": "kochab_gmd",
  "files": [
    "rtl/kochab_pkg.sv",
    "rtl/gmd_block_setup.sv",
    "rtl/gmd_clear_flop.sv",
    "rtl/gmd_clock_control.sv",
    "rtl/gmd_clock_gate.sv",
    "rtl/gmd_clock_mux.sv",
    "rtl/gmd_decide.sv",
    "rtl/gmd_egress.sv",
    "rtl/gmd_fetch.sv",
    "rtl/gmd_fit_accumulator.sv",
    "rtl/gmd_fit_divider.sv",
    "rtl/gmd_fit_gate.sv",
    "rtl/gmd_fit_multiplier.sv",
    "rtl/gmd_fit_products.sv",
    "rtl/gmd_fit_shear.sv",
    "rtl/gmd_fit_solver.sv",
    "rtl/gmd_fitter.sv",
    "rtl/gmd_footprint.sv",
    "rtl/gmd_ingress.sv",
    "rtl/gmd_pixel_product.sv",
    "rtl/gmd_predict_buffer.sv",
    "rtl/gmd_predict_front.sv",
    "rtl/gmd_reset_sync.sv",
    "rtl/gmd_satd.sv",
    "rtl/gmd_small_fifo.sv",
    "rtl/gmd_source_buffer.sv",
    "rtl/gmd_sram_2048x39.sv",
    "rtl/gmd_sram_256x64.sv",
    "rtl/gmd_sync.sv",
    "rtl/gmd_vector_store.sv",
    "rtl/gmd_warp_filter_rom.sv",
    "rtl/gmd_warp_lane.sv",
    "rtl/gmd_window.sv",
    "rtl/kochab_gmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "scan_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kochab_gmd_tb",
    "files": [
      "tb/kochab_gmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_fill",
      "+test=reset_source",
      "+test=reset_ports",
      "+test=fill_hold",
      "+test=clamped",
      "+test=errors",
      "+test=fit",
      "+test=shift",
      "+test=session"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gmd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kochab_gmd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
