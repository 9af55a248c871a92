{
  "top": "voq_slice",
  "files": [
    "rtl/voq_age.sv",
    "rtl/voq_bank.sv",
    "rtl/voq_clock_gate.sv",
    "rtl/voq_egress.sv",
    "rtl/voq_flush.sv",
    "rtl/voq_freelist.sv",
    "rtl/voq_grant.sv",
    "rtl/voq_ingress.sv",
    "rtl/voq_qstate_rf.sv",
    "rtl/voq_queue_ctrl.sv",
    "rtl/voq_read_chain.sv",
    "rtl/voq_regs.sv",
    "rtl/voq_reset_sync.sv",
    "rtl/voq_rf_128x64.sv",
    "rtl/voq_secded_dec.sv",
    "rtl/voq_secded_enc.sv",
    "rtl/voq_slice.sv",
    "rtl/voq_sram_check.sv",
    "rtl/voq_sram_data.sv",
    "rtl/voq_sram_desc.sv",
    "rtl/voq_timebase.sv"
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
    "sync": false
  },
  "bench": {
    "top": "voq_tb",
    "files": [
      "tb/voq_ref_model.sv",
      "tb/voq_framer_model.sv",
      "tb/voq_protocol_checker.sv",
      "tb/voq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=samequeue",
      "+test=flush",
      "+test=ecc",
      "+test=regs",
      "+test=resets",
      "+test=credits",
      "+test=framing",
      "+test=age",
      "+test=mixed",
      "+test=pause"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/voq_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/voq_slice.sdc"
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
