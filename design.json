{
  "top": "tfoe",
  "files": [
    "rtl/tfoe_clock_gate.sv",
    "rtl/tfoe_synchronizer.sv",
    "rtl/tfoe_reset_bypass.sv",
    "rtl/tfoe_reset_synchronizer.sv",
    "rtl/tfoe_sram.sv",
    "rtl/tfoe_ingest.sv",
    "rtl/tfoe_snapshot_buffer.sv",
    "rtl/tfoe_complex_multiplier.sv",
    "rtl/tfoe_block_float.sv",
    "rtl/tfoe_lane_sum.sv",
    "rtl/tfoe_lane.sv",
    "rtl/tfoe_phase_generator.sv",
    "rtl/tfoe_correlation_store.sv",
    "rtl/tfoe_combiner.sv",
    "rtl/tfoe_angle_unit.sv",
    "rtl/tfoe_output.sv",
    "rtl/tfoe_sequencer.sv",
    "rtl/tfoe_revision.sv",
    "rtl/tfoe_register_file.sv",
    "rtl/tfoe_memory_bist.sv",
    "rtl/tfoe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfoe_tb",
    "files": [
      "tb/tfoe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=backpressure",
      "+test=malformed",
      "+test=passes",
      "+test=registers",
      "+test=bist +sram_stuck=g_snapshot[12] +sram_stuck_bit=200 +bist_fail=12",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfoe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/tfoe_func.sdc"
    ]
  },
  "goal": {
    "figure": "user_cycles_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
