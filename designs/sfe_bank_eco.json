{
  "top": "sfe_bank",
  "files": [
    "build/eco/src/rtl/sfe_pkg.sv",
    "build/eco/src/rtl/sfe_bank.sv",
    "build/eco/src/rtl/sfe_bank_append.sv",
    "build/eco/src/rtl/sfe_bank_bucket_table.sv",
    "build/eco/src/rtl/sfe_bank_compare.sv",
    "build/eco/src/rtl/sfe_bank_free_map.sv",
    "build/eco/src/rtl/sfe_bank_park_queue.sv",
    "build/eco/src/rtl/sfe_bank_release_queue.sv",
    "build/eco/src/rtl/sfe_bank_rrb.sv",
    "build/eco/src/rtl/sfe_bank_wake_head.sv",
    "build/eco/src/rtl/sfe_bank_wake_queue.sv",
    "build/eco/src/rtl/sfe_bank_walk.sv",
    "build/eco/src/rtl/sfe_sram_link.sv",
    "build/eco/src/rtl/sfe_sram_waiter.sv",
    "build/eco/src/rtl/sfe_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sfe_tb",
    "files": [
      "build/eco/src/rtl/sfe.sv",
      "build/eco/src/rtl/sfe_age_matrix.sv",
      "build/eco/src/rtl/sfe_output_buffer.sv",
      "build/eco/src/rtl/sfe_register_block.sv",
      "build/eco/src/rtl/sfe_release_router.sv",
      "build/eco/src/rtl/sfe_reset_scan_entry.sv",
      "build/eco/src/rtl/sfe_round_robin_arbiter.sv",
      "build/eco/src/rtl/sfe_skid_control.sv",
      "build/eco/src/rtl/sfe_wait_router.sv",
      "build/eco/src/rtl/sfe_wake_collector.sv",
      "build/eco/src/model/sfe_model_pkg.sv",
      "build/eco/src/tb/sfe_tb_port_checker.sv",
      "build/eco/src/tb/sfe_tb_register_master.sv",
      "build/eco/src/tb/sfe_tb_signature.sv",
      "build/eco/src/tb/sfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=ordering +signature_check=1",
      "+test=race +signature_check=1",
      "+test=reset_core +signature_check=1",
      "+test=reset_reg +signature_check=1",
      "+test=full_bank +signature_check=1",
      "+test=backpressure +signature_check=1",
      "+test=latency +signature_check=1",
      "+test=workload +signature_check=1",
      "+test=registers +signature_check=1",
      "+test=random +seed=1 +signature_check=1",
      "+test=random +seed=2 +signature_check=1",
      "+test=review +signature_check=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/sfe_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sfe_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_head_wake_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Area-Efficient Router for the Data-Intensive Architecture (DIVA) System"
    ]
  }
}
