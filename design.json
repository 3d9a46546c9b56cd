{
  "top": "attn_engine",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/lanes_check.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/bank_ram.sv",
    "rtl/bank_port.sv",
    "rtl/query_regs.sv",
    "rtl/tile_operand.sv",
    "rtl/score_lanes.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp32_logit.sv",
    "rtl/fp32_weight.sv",
    "rtl/reciprocal.sv",
    "rtl/softmax_unit.sv",
    "rtl/score_ram.sv",
    "rtl/score_store.sv",
    "rtl/value_lanes.sv",
    "rtl/result_drain.sv",
    "rtl/tile_compute.sv",
    "rtl/bank_tile.sv",
    "rtl/sink_ram.sv",
    "rtl/query_intake.sv",
    "rtl/append_path.sv",
    "rtl/step_control.sv",
    "rtl/sequencer.sv",
    "rtl/sink_store.sv",
    "rtl/crossbar.sv",
    "rtl/result_gather.sv",
    "rtl/reg_port.sv",
    "rtl/reg_core.sv",
    "rtl/attn_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attn_engine_tb",
    "files": [
      "tb/attn_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flat +first=rounding",
      "+test=qscale",
      "+test=latemax",
      "+test=clear +first=frames",
      "+test=core_reset +first=registers",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=reset_read",
      "+test=clear_race"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "bank_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/attn_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "step_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
