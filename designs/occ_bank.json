{
  "top": "occ_bank",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_bank_pkg.sv",
    "rtl/occ_bank.sv",
    "rtl/occ_bank_credits.sv",
    "rtl/occ_bank_drain.sv",
    "rtl/occ_bank_lock_table.sv",
    "rtl/occ_bank_op_queue.sv",
    "rtl/occ_bank_result.sv",
    "rtl/occ_bank_staging.sv",
    "rtl/occ_bank_versions.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_staging_ram.sv",
    "rtl/occ_version_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "occ_validator_tb",
    "files": [
      "rtl/occ_top_pkg.sv",
      "rtl/occ_drain.sv",
      "rtl/occ_event_counter.sv",
      "rtl/occ_ingress.sv",
      "rtl/occ_regport.sv",
      "rtl/occ_regport_request.sv",
      "rtl/occ_reset_sync.sv",
      "rtl/occ_response.sv",
      "rtl/occ_sequencer.sv",
      "rtl/occ_spine.sv",
      "rtl/occ_sync.sv",
      "rtl/occ_validator.sv",
      "tb/occ_model.sv",
      "tb/occ_stimulus.sv",
      "tb/occ_validator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=reads",
      "+test=framing",
      "+test=latency",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/occ_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/occ_bank/config.mk",
    "sdc": [
      "constraints/occ_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}