{
  "top": "farsund_sbm",
  "files": [
    "rtl/sbm_pkg.sv",
    "rtl/sbm_clock_mux.sv",
    "rtl/sbm_clock_gate.sv",
    "rtl/sbm_sync.sv",
    "rtl/sbm_reset_sync.sv",
    "rtl/sbm_flag_stage.sv",
    "rtl/sbm_port_stage.sv",
    "rtl/sbm_regfile_128x64.sv",
    "rtl/sbm_sram_64x256.sv",
    "rtl/sbm_sram_256x64.sv",
    "rtl/sbm_sram_256x256.sv",
    "rtl/sbm_cfg_port.sv",
    "rtl/sbm_event_counter.sv",
    "rtl/sbm_regs.sv",
    "rtl/sbm_queue_update.sv",
    "rtl/sbm_free_map.sv",
    "rtl/sbm_admission.sv",
    "rtl/sbm_staging.sv",
    "rtl/sbm_axi_write.sv",
    "rtl/sbm_spill.sv",
    "rtl/sbm_tags.sv",
    "rtl/sbm_window.sv",
    "rtl/sbm_schedule.sv",
    "rtl/sbm_tracker.sv",
    "rtl/sbm_landing.sv",
    "rtl/sbm_merge.sv",
    "rtl/sbm_refetch.sv",
    "rtl/farsund_sbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbm_tb",
    "files": [
      "tb/sbm_tb_pkg.sv",
      "tb/sbm_tb_dram.sv",
      "tb/sbm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core,scan_hold +seed=2",
      "+test=reset_cfg +seed=3",
      "+test=registers,cfg_replay,stray_error +seed=4",
      "+test=sweep,deadline_overdue +seed=5",
      "+test=order_stall,landing_overdue,merge_repick,merge_age +seed=6",
      "+test=deadline_wrap +seed=7",
      "+test=one_queue,window_free +seed=8",
      "+test=commits,stray_b_early +seed=9",
      "+test=flags +seed=10",
      "+test=sweep_starve,depart_starve +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
