{
  "top": "csi_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/sram_256x128.sv",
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
    "rtl/partition/csi_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csi_partition_tb",
    "files": [
      "tb/csi_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/csi_partition"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=projection",
      "+test=rb_errors +seed=1",
      "+test=rb_errors +seed=2",
      "+test=resets",
      "+test=layers",
      "+test=rounding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csi_partition/config.mk",
    "sdc": [
      "constraints/csi_partition.sdc"
    ]
  },
  "goal": {
    "figure": "projection_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
