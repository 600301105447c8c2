{
  "top": "dargaville_me",
  "files": [
    "build/centre_ties/src/rtl/clock_gate.sv",
    "build/centre_ties/src/rtl/column_rotator.sv",
    "build/centre_ties/src/rtl/config_crossing.sv",
    "build/centre_ties/src/rtl/pyramid_builder.sv",
    "build/centre_ties/src/rtl/pyramid_store.sv",
    "build/centre_ties/src/rtl/register_port.sv",
    "build/centre_ties/src/rtl/sad_lane.sv",
    "build/centre_ties/src/rtl/search_control.sv",
    "build/centre_ties/src/rtl/sram_bank.sv",
    "build/centre_ties/src/rtl/subpel_fit.sv",
    "build/centre_ties/src/rtl/synchronizer.sv",
    "build/centre_ties/src/rtl/tile_file.sv",
    "build/centre_ties/src/rtl/vector_output.sv",
    "build/centre_ties/src/rtl/window_file.sv",
    "build/centre_ties/src/rtl/dargaville_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dargaville_me_tb",
    "files": [
      "build/centre_ties/src/model/dargaville_me_model.sv",
      "build/centre_ties/src/tb/dargaville_me_stimulus.sv",
      "build/centre_ties/src/tb/dargaville_me_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +cfg_phase_ps=7541",
      "+test=edges",
      "+test=ranges +seed=4",
      "+test=registers",
      "+test=engine_reset +cfg_phase_ps=911",
      "+test=config_reset",
      "+test=reset_lengths",
      "+test=start_sweep",
      "+test=back_to_back +seed=8",
      "+test=malformed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/centre_ties/src/model/dargaville_me_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
