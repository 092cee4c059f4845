{
  "top": "chebec_rsu",
  "files": [
    "rtl/rsu_pkg.sv",
    "rtl/rsu_sram_64x256.sv",
    "rtl/rsu_clock_gate.sv",
    "rtl/rsu_sync.sv",
    "rtl/rsu_reset_sync.sv",
    "rtl/rsu_fetch_tracker.sv",
    "rtl/rsu_bank.sv",
    "rtl/rsu_cmd.sv",
    "rtl/rsu_serializer.sv",
    "rtl/rsu_stack_merger.sv",
    "rtl/rsu_restore.sv",
    "rtl/rsu_mem_if.sv",
    "rtl/rsu_apb_regs.sv",
    "rtl/chebec_rsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chebec_rsu_tb",
    "files": [
      "tb/rsu_tb_pkg.sv",
      "tb/rsu_tb_model_pkg.sv",
      "tb/rsu_tb_env_pkg.sv",
      "tb/rsu_tb_seq_pkg.sv",
      "tb/rsu_tb_bank_driver.sv",
      "tb/rsu_tb_command_driver.sv",
      "tb/rsu_tb_fetch_driver.sv",
      "tb/rsu_tb_memory.sv",
      "tb/rsu_tb_monitor.sv",
      "tb/rsu_tb_apb.sv",
      "tb/rsu_tb_test_load.sv",
      "tb/rsu_tb_test_slot.sv",
      "tb/rsu_tb_test_fetch.sv",
      "tb/rsu_tb_test_reset.sv",
      "tb/chebec_rsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=collide",
      "+test=stack",
      "+test=fetch",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=restore_only",
      "+test=restore_rate",
      "+test=address"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsu_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_save_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
