{
  "top": "damietta_eq",
  "files": [
    "build/rev2/source/rtl/eq_pkg.sv",
    "build/rev2/source/rtl/rls_schedule_pkg.sv",
    "build/rev2/source/rtl/acs.sv",
    "build/rev2/source/rtl/axi_regs.sv",
    "build/rev2/source/rtl/branch_metric.sv",
    "build/rev2/source/rtl/clock_gate.sv",
    "build/rev2/source/rtl/damietta_eq.sv",
    "build/rev2/source/rtl/eq_sequencer.sv",
    "build/rev2/source/rtl/reset_sync.sv",
    "build/rev2/source/rtl/rls_datapath.sv",
    "build/rev2/source/rtl/rls_engine.sv",
    "build/rev2/source/rtl/rls_lane.sv",
    "build/rev2/source/rtl/rls_reciprocal.sv",
    "build/rev2/source/rtl/sample_writer.sv",
    "build/rev2/source/rtl/sram_256x16.sv",
    "build/rev2/source/rtl/sram_256x64.sv",
    "build/rev2/source/rtl/sram_512x64.sv",
    "build/rev2/source/rtl/tap_file.sv",
    "build/rev2/source/rtl/traceback.sv",
    "build/rev2/source/rtl/training_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "aclk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "damietta_eq_tb",
    "files": [
      "build/rev2/source/model/eq_model_pkg.sv",
      "build/rev2/source/tb/eq_channel_pkg.sv",
      "build/rev2/source/tb/eq_bench_pkg.sv",
      "build/rev2/source/tb/eq_scoreboard_pkg.sv",
      "build/rev2/source/tb/eq_stream_pkg.sv",
      "build/rev2/source/tb/eq_axi_pkg.sv",
      "build/rev2/source/tb/damietta_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reciprocal_seed.txt"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=antennas",
      "+test=levels",
      "+test=control",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=core_crossing",
      "+test=axi_crossing",
      "+test=backpressure",
      "+test=random +seed=5",
      "+test=random +seed=6 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=cases +case=reciprocal_seed",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev2/source/model/eq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
