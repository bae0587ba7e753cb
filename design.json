{
  "top": "dtp",
  "files": [
    "rtl/dtp_coef_pkg.sv",
    "rtl/dtp_clock_gate.sv",
    "rtl/dtp_sync.sv",
    "rtl/dtp_reset_sync.sv",
    "rtl/dtp_ctrl.sv",
    "rtl/dtp_cfg_rx.sv",
    "rtl/dtp_status_tx.sv",
    "rtl/dtp_regs.sv",
    "rtl/dtp_servo_channel.sv",
    "rtl/dtp_model.sv",
    "rtl/dtp_ff_mailbox.sv",
    "rtl/dtp_sram_2p.sv",
    "rtl/dtp_deskew.sv",
    "rtl/dtp_interp.sv",
    "rtl/dtp_trim.sv",
    "rtl/dtp_track.sv",
    "rtl/dtp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_data",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ck_servo",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "retune_req",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtp_tb",
    "files": [
      "tb/dtp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=resets",
      "+test=increments",
      "+test=offsets",
      "+test=apb",
      "+test=servo",
      "+test=trim",
      "+test=crossings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dtp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dtp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
