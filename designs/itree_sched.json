{
  "top": "itree_sched",
  "files": [
    "rtl/itree_clock_gate.v",
    "rtl/itree_rf_32x46.v",
    "rtl/itree_sched.v",
    "rtl/itree_sched_age.v",
    "rtl/itree_sched_entry.v",
    "rtl/itree_sched_upgrade.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "itree_tb",
    "files": [
      "rtl/itree.v",
      "rtl/itree_bank.v",
      "rtl/itree_bank_lines.v",
      "rtl/itree_bank_secded_decode.v",
      "rtl/itree_bank_secded_encode.v",
      "rtl/itree_bank_write_queue.v",
      "rtl/itree_clock_gate.v",
      "rtl/itree_direct.v",
      "rtl/itree_fetch.v",
      "rtl/itree_intake.v",
      "rtl/itree_link.v",
      "rtl/itree_mac_port.v",
      "rtl/itree_regs.v",
      "rtl/itree_reset_ctrl.v",
      "rtl/itree_reset_sync.v",
      "rtl/itree_result.v",
      "rtl/itree_rf_64x64.v",
      "rtl/itree_ring.v",
      "rtl/itree_root.v",
      "rtl/itree_router.v",
      "rtl/itree_sram_256x64.v",
      "rtl/itree_sram_64x28.v",
      "rtl/itree_sync.v",
      "rtl/itree_writeback.v",
      "tb/models/fakeram7_64x28.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_32x46.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/itree_tb_pkg.sv",
      "tb/itree_ref.sv",
      "tb/itree_memory.sv",
      "tb/itree_mac_engine.sv",
      "tb/itree_ring_driver.sv",
      "tb/itree_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_sched",
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=upgrades",
      "+test=evictions",
      "+test=races",
      "+test=errors",
      "+test=malformed",
      "+test=backpressure",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=resets_random +verilator+rand+reset+2",
      "+test=ring_transfer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/itree_ref.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/itree_sched/config.mk",
    "sdc": [
      "constraints/itree_sched_func.sdc",
      "constraints/itree_sched_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
