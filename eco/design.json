{
  "top": "daisy_dmas",
  "files": [
    "build/eco/src/rtl/dmas_sync.sv",
    "build/eco/src/rtl/dmas_reset_sync.sv",
    "build/eco/src/rtl/dmas_clock_gate.sv",
    "build/eco/src/rtl/dmas_bank_ram.sv",
    "build/eco/src/rtl/dmas_accum_ram.sv",
    "build/eco/src/rtl/dmas_lane.sv",
    "build/eco/src/rtl/dmas_tree.sv",
    "build/eco/src/rtl/dmas_fill.sv",
    "build/eco/src/rtl/dmas_sequencer.sv",
    "build/eco/src/rtl/dmas_accum.sv",
    "build/eco/src/rtl/dmas_finalize.sv",
    "build/eco/src/rtl/dmas_fir.sv",
    "build/eco/src/rtl/dmas_regs.sv",
    "build/eco/src/rtl/daisy_dmas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daisy_dmas_tb",
    "files": [
      "build/eco/src/tb/daisy_dmas_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=counts +seed=2",
      "+test=single_pass +seed=3",
      "+test=ready +seed=4",
      "+test=core_reset +seed=5",
      "+test=register_reset +seed=6 +then=error_flag_resets",
      "+test=both_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers +seed=8 +then=error_flags",
      "+test=strips +seed=9",
      "+test=stalls +seed=10",
      "+test=saturation +seed=11",
      "+test=saturation_resets +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/dmas_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/daisy_dmas.func.sdc"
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
