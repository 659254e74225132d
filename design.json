{
  "top": "rosebud",
  "files": [
    "rtl/rosebud_pkg.sv",
    "rtl/rosebud.sv",
    "rtl/rosebud_clock_gate.sv",
    "rtl/rosebud_dispatch.sv",
    "rtl/rosebud_flush_epoch.sv",
    "rtl/rosebud_issue_mux.sv",
    "rtl/rosebud_issue_queue.sv",
    "rtl/rosebud_load_slots.sv",
    "rtl/rosebud_payload_ram.sv",
    "rtl/rosebud_ready_table.sv",
    "rtl/rosebud_reg_port.sv",
    "rtl/rosebud_regs.sv",
    "rtl/rosebud_release.sv",
    "rtl/rosebud_replay_queue.sv",
    "rtl/rosebud_replay_ram.sv",
    "rtl/rosebud_shadow.sv",
    "rtl/rosebud_slot_claim.sv",
    "rtl/rosebud_sync.sv",
    "rtl/rosebud_wakeup.sv",
    "rtl/rosebud_watchdog.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.067,
      "target_ns": 1.067
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rosebud_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "models/fakeregfile_32x46.sv",
      "models/fakeregfile_64x64.sv",
      "tb/rosebud_tb_pkg.sv",
      "tb/rosebud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=chains",
      "+test=replay",
      "+test=park",
      "+test=flush",
      "+test=watchdog",
      "+test=resets",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rosebud.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rosebud_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Replay: unknown features of the NetBurst core"
    ]
  }
}
