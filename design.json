{
  "top": "fils_csi",
  "files": [
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_cell.sv",
    "rtl/partition/booth_rows.sv",
    "rtl/partition/carry_save_reduce.sv",
    "rtl/partition/mac_lane.sv",
    "rtl/partition/sample_buffer.sv",
    "rtl/partition/covariance_store.sv",
    "rtl/partition/projection_control.sv",
    "rtl/partition/float_unit.sv",
    "rtl/partition/scalar_multiplier.sv",
    "rtl/partition/lanczos.sv",
    "rtl/partition/tridiagonal_solve.sv",
    "rtl/partition/partition_control.sv",
    "rtl/partition/csi_partition.sv",
    "rtl/top/chest_ingress.sv",
    "rtl/top/beam_grid.sv",
    "rtl/top/engine_control.sv",
    "rtl/top/beam_station.sv",
    "rtl/top/beam_broadcast.sv",
    "rtl/top/beam_select.sv",
    "rtl/top/report_quantize.sv",
    "rtl/top/report_buffer.sv",
    "rtl/top/partition_link.sv",
    "rtl/top/pll_control.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/sample_station.sv",
    "rtl/top/fils_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 26.041,
      "target_ns": 26.041
    },
    {
      "port": "fe_clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fils_csi_tb",
    "files": [
      "tb/fils_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fils_csi"
    ],
    "seconds": 120,
    "plusargs": [
      "+test=short_occasion",
      "+test=workload",
      "+test=ingress",
      "+test=resets",
      "+test=backpressure +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "core_pll",
    "csi_partition",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fils_csi/config.mk",
    "sdc": [
      "constraints/fils_csi.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
