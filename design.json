{
  "top": "wapiti_chip",
  "files": [
    "rtl/wapiti_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_stagger.sv",
    "rtl/bist_collar.sv",
    "rtl/acc_ram.sv",
    "rtl/amp_ram.sv",
    "rtl/cfg_ram.sv",
    "rtl/afe_rx.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_merge.sv",
    "rtl/ref_gen.sv",
    "rtl/corr_lane.sv",
    "rtl/unmix.sv",
    "rtl/peak_find.sv",
    "rtl/track.sv",
    "rtl/frame_ctrl.sv",
    "rtl/spi_target.sv",
    "rtl/regs.sv",
    "rtl/mbist.sv",
    "rtl/wapiti_core.sv",
    "rtl/wapiti_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "afex_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "afey_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wapiti_tb",
    "files": [
      "tb/wapiti_tb_pkg.sv",
      "tb/afe_model.sv",
      "tb/spi_host.sv",
      "tb/wapiti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_ghost",
      "+test=code_align",
      "+test=cases",
      "+test=resets",
      "+test=reset_sweep +seed=1",
      "+test=bist",
      "+test=spi",
      "+test=rx_cfg",
      "+test=afe_clock",
      "+test=frame_start,limit_end",
      "+test=fifo_full +slow_clk_ns=16"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/wapiti_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/wapiti_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
