{
  "top": "dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_full_adder.sv",
    "rtl/dpd_compressor_4to2.sv",
    "rtl/dpd_csa_3to2.sv",
    "rtl/dpd_csa_4to2.sv",
    "rtl/dpd_csa_reduce.sv",
    "rtl/dpd_booth_encoder.sv",
    "rtl/dpd_booth_row.sv",
    "rtl/dpd_booth_rows.sv",
    "rtl/dpd_multiplier.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_64x28.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_128x64.sv",
    "rtl/dpd_fp_add.sv",
    "rtl/dpd_fp_mul.sv",
    "rtl/dpd_fp_recip.sv",
    "rtl/dpd_fp_convert.sv",
    "rtl/dpd_fp_compare.sv",
    "rtl/dpd_actuator.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_corr_lane.sv",
    "rtl/dpd_corr.sv",
    "rtl/dpd_solver.sv",
    "rtl/dpd_table_builder.sv",
    "rtl/dpd_update_ctrl.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_ring_node.sv",
    "rtl/dpd_ring_xing.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb_pkg.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=transmit",
      "+test=ring",
      "+test=commands",
      "+test=resets",
      "+test=start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=solver",
      "+test=capture_errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
