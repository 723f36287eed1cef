{
  "top": "lewisia_zre",
  "files": [
    "rtl/zre_pkg.sv",
    "rtl/lewisia_zre.sv",
    "rtl/zre_bank.sv",
    "rtl/zre_capture.sv",
    "rtl/zre_channel.sv",
    "rtl/zre_clock_gate.sv",
    "rtl/zre_history.sv",
    "rtl/zre_reg_bridge.sv",
    "rtl/zre_regs.sv",
    "rtl/zre_resampler.sv",
    "rtl/zre_reset_sync.sv",
    "rtl/zre_ring_node.sv",
    "rtl/zre_sram_256x128.sv",
    "rtl/zre_sram_64x256.sv",
    "rtl/zre_stream_out.sv",
    "rtl/zre_sync.sv",
    "rtl/zre_trigger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lewisia_zre_tb",
    "files": [
      "tb/zre_ref_model.sv",
      "tb/lewisia_zre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/coefficients_lowpass.hex",
      "tests/cases/coefficients_stress.hex"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers +then=clk_stop_ring_reset",
      "+test=resets +then=ring_reset_cut",
      "+test=trigger_queue",
      "+test=time_marks",
      "+test=held_blocks",
      "+test=coefficients",
      "+test=stalls",
      "+test=records",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=record_misses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/zre_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/lewisia_zre.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}