{
  "top": "arc_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/rf_2p_128x64.sv",
    "rtl/common/sram_sp_256x128.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sram_sp_64x256.sv",
    "rtl/common/sync_bit.sv",
    "rtl/slice/acc_update.sv",
    "rtl/slice/arc_slice.sv",
    "rtl/slice/best3.sv",
    "rtl/slice/blend_out.sv",
    "rtl/slice/bucket_bank.sv",
    "rtl/slice/bucket_sched.sv",
    "rtl/slice/cand_store.sv",
    "rtl/slice/cell_hash.sv",
    "rtl/slice/dist_unit.sv",
    "rtl/slice/divider_pipe.sv",
    "rtl/slice/key_less.sv",
    "rtl/slice/load_fifo.sv",
    "rtl/slice/query_block.sv",
    "rtl/slice/query_lane.sv",
    "rtl/slice/reciprocal_pipe.sv",
    "rtl/slice/restoring_pair.sv",
    "rtl/slice/result_collect.sv",
    "rtl/slice/result_drain.sv",
    "rtl/slice/result_port.sv",
    "rtl/slice/slice_ctrl.sv",
    "rtl/slice/stage_delay.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68966,
      "target_ns": 0.68966
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "arc_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/rf_2p_128x64.sv",
      "rtl/common/rf_2p_64x64.sv",
      "rtl/common/sram_sp_256x128.sv",
      "rtl/common/sram_sp_256x64.sv",
      "rtl/common/sram_sp_64x256.sv",
      "rtl/common/sync_bit.sv",
      "rtl/top/arc_top.sv",
      "rtl/top/core_reset_ctrl.sv",
      "rtl/top/fabric_reset_ctrl.sv",
      "rtl/top/flop_fifo.sv",
      "rtl/top/order_collect.sv",
      "rtl/top/result_reorder.sv",
      "rtl/top/slice_port.sv",
      "rtl/top/stream_in_fifo.sv",
      "rtl/top/stream_out_fifo.sv",
      "rtl/top/stream_parser.sv",
      "rtl/top/tile_dispatch.sv",
      "rtl/top/tile_stage.sv",
      "tb/arc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=configuration",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=limits",
      "+test=planes",
      "+test=random",
      "+test=stalls",
      "+test=search",
      "+test=corners",
      "+test=parallel"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/arc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/arc_slice.mk",
    "sdc": [
      "constraints/arc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
