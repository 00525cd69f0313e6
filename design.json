{
  "top": "crystal_processor",
  "files": [
    "rtl/crystal_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/input_stage.sv",
    "rtl/front_end.sv",
    "rtl/anger_unit.sv",
    "rtl/event_queue.sv",
    "rtl/likelihood_engine.sv",
    "rtl/result_stage.sv",
    "rtl/output_queue.sv",
    "rtl/flood_unit.sv",
    "rtl/config_unit.sv",
    "rtl/crystal_processor.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.14, "target_ns": 7.14}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "crystal_processor_tb",
    "files": ["tb/crystal_processor_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=latency",
      "+test=double",
      "+test=config",
      "+test=flood",
      "+test=backpressure",
      "+test=reset",
      "+test=ready_reset",
      "+test=directed",
      "+test=flood_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crystal_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/crystal_processor.sdc"]},
  "goal": {"figure": "bench_single_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
