{
  "top": "jacopever_fec",
  "files": [
    "rtl/bank_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/component_decoder.sv",
    "rtl/control_regs.sv",
    "rtl/correction_router.sv",
    "rtl/decode_scheduler.sv",
    "rtl/field_inverse_cube.sv",
    "rtl/jacopever_fec.sv",
    "rtl/locator_bit.sv",
    "rtl/op_queue.sv",
    "rtl/pending_buffer.sv",
    "rtl/quadratic_root.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_sram.sv",
    "rtl/sync_cell.sv",
    "rtl/syndrome_bank.sv",
    "rtl/tile_intake.sv",
    "rtl/tile_output.sv",
    "rtl/tile_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jacopever_fec_tb",
    "files": [
      "model/jfec_model_pkg.sv",
      "tb/jfec_bench_pkg.sv",
      "tb/jacopever_fec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bank_burst +seed=2",
      "+test=restart +seed=11",
      "+test=overload +seed=4",
      "+test=frozen +seed=5",
      "+test=enable +seed=6",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=ahb +seed=9",
      "+test=stale +seed=10",
      "+test=lag +seed=11",
      "+test=inverted +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jfec_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}