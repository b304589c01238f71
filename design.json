{
  "top": "balsas_mod",
  "files": ["rtl/clock_gate.v", "rtl/reset_sync.v", "rtl/sram_256x64.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "clk_axi", "period_ns": 1.4814, "target_ns": 1.4814}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": false}],
  "bench": {"top": "balsas_mod_tb", "files": ["tests/tb/balsas_mod_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/balsas_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/balsas_mod.func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ETSI EN 302 307-1", "ETSI EN 302 307-2, Annex E"]}
}
