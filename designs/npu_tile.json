{
  "top": "npu_tile",
  "files": [
    "rtl/npu_pkg.sv",
    "rtl/npu_clock_gate.sv",
    "rtl/npu_tile.sv",
    "rtl/npu_bank.sv",
    "rtl/npu_fetch.sv",
    "rtl/npu_lane_fifo.sv",
    "rtl/npu_lane_group.sv",
    "rtl/npu_multiplier.sv",
    "rtl/npu_packer.sv",
    "rtl/npu_pool.sv",
    "rtl/npu_requant.sv",
    "rtl/npu_stage_rf.sv",
    "rtl/npu_staging.sv",
    "rtl/npu_tile_ctrl.sv",
    "rtl/npu_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "npu_cluster_tb",
    "files": [
      "rtl/npu_cluster.sv",
      "rtl/npu_link_ingress.sv",
      "rtl/npu_weight_store.sv",
      "rtl/npu_store_ram.sv",
      "rtl/npu_broadcast.sv",
      "rtl/npu_mouth.sv",
      "rtl/npu_result_egress.sv",
      "rtl/npu_axi_regs.sv",
      "rtl/npu_reset_sync.sv",
      "rtl/npu_top_control.sv",
      "tb/npu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=boundary +axi_phase=1",
      "+test=trickle",
      "+test=dense_tile",
      "+test=stream",
      "+test=row_wait",
      "+test=layers +axi_phase=1",
      "+test=core_reset +axi_phase=1",
      "+test=axi_reset",
      "+test=axi_regs +axi_phase=1",
      "+test=wide",
      "+test=tall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/npu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/npu_tile/config.mk",
    "sdc": [
      "constraints/npu_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
