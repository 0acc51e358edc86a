{
  "top": "hyrax_rxdp",
  "files": [
    "rtl/rxdp_pkg.sv",
    "rtl/rxdp_sync.sv",
    "rtl/rxdp_reset_sync.sv",
    "rtl/rxdp_clock_mux.sv",
    "rtl/rxdp_clock_gate.sv",
    "rtl/rxdp_sram_256x128.sv",
    "rtl/rxdp_sram_256x64.sv",
    "rtl/rxdp_sram_128x64.sv",
    "rtl/rxdp_ingress_reg.sv",
    "rtl/rxdp_icrc.sv",
    "rtl/rxdp_realigner.sv",
    "rtl/rxdp_guard_check.sv",
    "rtl/rxdp_integrity.sv",
    "rtl/rxdp_equals_next.sv",
    "rtl/rxdp_first_set.sv",
    "rtl/rxdp_onehot_mux.sv",
    "rtl/rxdp_slot_pool.sv",
    "rtl/rxdp_reorder_tracker.sv",
    "rtl/rxdp_block_tracker.sv",
    "rtl/rxdp_qp_context.sv",
    "rtl/rxdp_qp_access.sv",
    "rtl/rxdp_commit.sv",
    "rtl/rxdp_control.sv",
    "rtl/rxdp_staging_bank.sv",
    "rtl/rxdp_bank_arbiter.sv",
    "rtl/rxdp_write_scheduler.sv",
    "rtl/rxdp_response_ready.sv",
    "rtl/rxdp_egress_axi.sv",
    "rtl/rxdp_completion_link.sv",
    "rtl/rxdp_writeout.sv",
    "rtl/rxdp_reg_port.sv",
    "rtl/rxdp_reg_file.sv",
    "rtl/hyrax_rxdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hyrax_rxdp_tb",
    "files": [
      "tb/hyrax_rxdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,models",
      "+test=errors,purge",
      "+test=core_reset,mgmt_reset,write_cancel,short_core_reset,short_mgmt_reset",
      "+test=registers,register_wait_error,register_own_error,register_error_run_0,register_error_run_4,register_error_run_8,register_error_run_12",
      "+test=ordering,merge_queue",
      "+test=parking,window,resend_disorder",
      "+test=stalls",
      "+test=duplicate_close,duplicate_parking",
      "+test=resend_once,resend_go_back",
      "+test=error_response,error_pair,outstanding",
      "+test=rate_96,rate_128,rate_256"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
