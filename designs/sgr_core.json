{
  "top": "sgr_core",
  "files": [
    "rtl/sgr_async_fifo.v",
    "rtl/sgr_butterfly.v",
    "rtl/sgr_capture.v",
    "rtl/sgr_capture_fe.v",
    "rtl/sgr_carry_save.v",
    "rtl/sgr_clear_sync.v",
    "rtl/sgr_clock_gate.v",
    "rtl/sgr_clock_mux.v",
    "rtl/sgr_code_store.v",
    "rtl/sgr_complex_multiplier.v",
    "rtl/sgr_core.v",
    "rtl/sgr_fft.v",
    "rtl/sgr_fold.v",
    "rtl/sgr_link_phy.v",
    "rtl/sgr_mbist.v",
    "rtl/sgr_packet.v",
    "rtl/sgr_peak.v",
    "rtl/sgr_peak_lane.v",
    "rtl/sgr_peak_rank.v",
    "rtl/sgr_period_buffer.v",
    "rtl/sgr_reset_sync.v",
    "rtl/sgr_sample_store.v",
    "rtl/sgr_sequencer.v",
    "rtl/sgr_sram_sp512x64.v",
    "rtl/sgr_sram_tp512x32.v",
    "rtl/sgr_sync.v",
    "rtl/sgr_twiddle_rom.v"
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
      "rtl/sgr_chip.v",
      "tb/sgr_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_core",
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sgr_core/func.sdc"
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
