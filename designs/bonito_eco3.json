{
  "top": "bonito",
  "files": [
    "build/bonito/eco3/src/rtl/bonito_sync.v",
    "build/bonito/eco3/src/rtl/bonito_reset_sync.v",
    "build/bonito/eco3/src/rtl/bonito_clock_gate.v",
    "build/bonito/eco3/src/rtl/bonito_sram_256x16.v",
    "build/bonito/eco3/src/rtl/bonito_sram_512x32.v",
    "build/bonito/eco3/src/rtl/bonito_sram_512x64.v",
    "build/bonito/eco3/src/rtl/bonito_reg_front.v",
    "build/bonito/eco3/src/rtl/bonito_reg_file.v",
    "build/bonito/eco3/src/rtl/bonito_sequencer.v",
    "build/bonito/eco3/src/rtl/bonito_code_store.v",
    "build/bonito/eco3/src/rtl/bonito_broadcast.v",
    "build/bonito/eco3/src/rtl/bonito_correlator.v",
    "build/bonito/eco3/src/rtl/bonito_correlator_bank.v",
    "build/bonito/eco3/src/rtl/bonito_psum_buffer.v",
    "build/bonito/eco3/src/rtl/bonito_derotator.v",
    "build/bonito/eco3/src/rtl/bonito_corner_turn.v",
    "build/bonito/eco3/src/rtl/bonito_fft_stage.v",
    "build/bonito/eco3/src/rtl/bonito_fft.v",
    "build/bonito/eco3/src/rtl/bonito_map_output.v",
    "build/bonito/eco3/src/rtl/bonito_back_end.v",
    "build/bonito/eco3/src/rtl/bonito.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "bonito_tb",
    "files": [
      "build/bonito/eco3/src/tb/bonito_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=stalls",
      "+test=overrun +deadline=1",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=config",
      "+test=sync",
      "+test=edges",
      "+test=regs",
      "+test=iq_swap",
      "+test=input_config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bonito/eco3/src/model/bonito_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
