{
  "top": "sgr_chip",
  "files": [
    "build/eco/rtl/sgr_async_fifo.v",
    "build/eco/rtl/sgr_butterfly.v",
    "build/eco/rtl/sgr_capture.v",
    "build/eco/rtl/sgr_capture_fe.v",
    "build/eco/rtl/sgr_carry_save.v",
    "build/eco/rtl/sgr_clear_sync.v",
    "build/eco/rtl/sgr_clock_gate.v",
    "build/eco/rtl/sgr_clock_mux.v",
    "build/eco/rtl/sgr_code_store.v",
    "build/eco/rtl/sgr_complex_multiplier.v",
    "build/eco/rtl/sgr_core.v",
    "build/eco/rtl/sgr_fft.v",
    "build/eco/rtl/sgr_fold.v",
    "build/eco/rtl/sgr_link_phy.v",
    "build/eco/rtl/sgr_mbist.v",
    "build/eco/rtl/sgr_packet.v",
    "build/eco/rtl/sgr_peak.v",
    "build/eco/rtl/sgr_peak_lane.v",
    "build/eco/rtl/sgr_peak_rank.v",
    "build/eco/rtl/sgr_period_buffer.v",
    "build/eco/rtl/sgr_reset_sync.v",
    "build/eco/rtl/sgr_sample_store.v",
    "build/eco/rtl/sgr_sequencer.v",
    "build/eco/rtl/sgr_sram_sp512x64.v",
    "build/eco/rtl/sgr_sram_tp512x32.v",
    "build/eco/rtl/sgr_sync.v",
    "build/eco/rtl/sgr_twiddle_rom.v",
    "build/eco/rtl/sgr_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hl_rx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "fe_clk",
      "period_ns": 488.28,
      "target_ns": 488.28
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgr_chip_tb",
    "files": [
      "build/eco/tb/sgr_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=results",
      "+test=capture",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_fe",
      "+test=bist",
      "+test=bist +sram_fault=u_period_buffer.u_sram2",
      "+test=bist +sram_fault=u_code_store.u_sram1",
      "+test=real_fe_clock",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sgr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "sgr_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sgr_chip/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_hypothesis",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
