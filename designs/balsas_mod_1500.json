{
  "top": "balsas_mod",
  "files": [
    "rtl/axil_regs.v",
    "rtl/balsas_mod.v",
    "rtl/clock_gate.v",
    "rtl/frame_buffer.v",
    "rtl/pair_queue.v",
    "rtl/pl_scrambler.v",
    "rtl/plsc_encoder.v",
    "rtl/reset_sync.v",
    "rtl/round_saturate.v",
    "rtl/sample_engine.v",
    "rtl/sf_assembler.v",
    "rtl/sf_config.v",
    "rtl/sf_field_gen.v",
    "rtl/sf_sequencer.v",
    "rtl/shaper_lane.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/stream_in.v",
    "rtl/sum_tree.v",
    "rtl/symbol_queue.v",
    "rtl/symbol_rotate.v",
    "rtl/tap_multiplier.v",
    "rtl/tap_window.v",
    "rtl/timing_nco.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "clk_axi",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "balsas_mod_tb",
    "files": [
      "tests/tb/balsas_mod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=steps",
      "+test=marker",
      "+test=frames",
      "+test=underrun",
      "+test=restart",
      "+test=coef",
      "+test=coef_resets",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=spectrum",
      "+test=spectrum_sustained"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/balsas_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/balsas_mod_1500.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 302 307-1",
      "ETSI EN 302 307-2, Annex E"
    ]
  }
}
