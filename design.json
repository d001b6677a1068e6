{
  "top": "vct",
  "files": [
    "rtl/vct_sync.v",
    "rtl/vct_reset_sync.v",
    "rtl/vct_clock_gate.v",
    "rtl/vct_clock_forward.v",
    "rtl/vct_sram_256x64.v",
    "rtl/vct_sram_256x32_2clk.v",
    "rtl/vct_part_lane.v",
    "rtl/vct_part_bank.v",
    "rtl/vct_part_ctrl.v",
    "rtl/vct_part.v",
    "rtl/vct_chan_stage.v",
    "rtl/vct_err_rx.v",
    "rtl/vct_regs.v",
    "rtl/vct_merge.v",
    "rtl/vct_xchg.v",
    "rtl/vct_txq.v",
    "rtl/vct_drop.v",
    "rtl/vct_ring_rx.v",
    "rtl/vct_ring_tx.v",
    "rtl/vct.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.0765,
      "target_ns": 7.0765
    },
    {
      "port": "ring_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_tx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vct_tb",
    "files": [
      "tb/vct_tb_reporter.v",
      "tb/vct_tb_writeback.v",
      "tb/vct_tb_ring.v",
      "tb/vct_tb_host.v",
      "tb/vct_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets_alone",
      "+test=resets_min_length +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_in_transfer",
      "+test=phase_sweep",
      "+test=seq_boundary_late_token",
      "+test=core_reset_mid_sequence",
      "+test=ring_reset_mid_packet",
      "+test=register_writes_mid_sequence",
      "+test=token_recovery",
      "+test=core_reset_pulse_test_mode",
      "+test=exchange_timeout_seen"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vct_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "vct_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vct/config.mk",
    "sdc": [
      "constraints/vct.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sync_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "JEM-EUSO prototypes for the detection of ultra-high-energy cosmic rays (UHECRs): from the electronics of the photo-detection module (PDM) to the operation and data analysis of two pathfinders, section 4.4.3"
    ]
  }
}