{
  "top": "phv_stage",
  "files": [
    "rtl/phv_stage.v",
    "rtl/phv_stage_profiles.v",
    "rtl/phv_stage_crossbar.v",
    "rtl/phv_stage_byte_mux.v",
    "rtl/phv_stage_align.v",
    "rtl/phv_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "phv_tb",
    "files": [
      "rtl/macros/fakeregfile_64x64.v",
      "rtl/phv_sram_64x64.v",
      "rtl/phv_clock_mux.v",
      "rtl/phv_sync.v",
      "rtl/phv_reset_sync.v",
      "rtl/phv_clocks.v",
      "rtl/phv_ingress.v",
      "rtl/phv_scheduler.v",
      "rtl/phv_delay_line.v",
      "rtl/phv_egress.v",
      "rtl/phv_bist.v",
      "rtl/phv_tap.v",
      "rtl/phv_top.v",
      "tb/phv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_stage0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=profiles",
      "+test=config",
      "+test=reset",
      "+test=tap",
      "+test=tap_states",
      "+test=bist",
      "+test=bist_reset",
      "+test=bist_stop",
      "+test=bist_status",
      "+test=clocks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/phv_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/phv_stage.mk",
    "sdc": [
      "constraints/phv_stage/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}