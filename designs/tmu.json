{
  "top": "tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_arbiter.sv",
    "rtl/tmu_bank_sort.sv",
    "rtl/tmu_bank_valid.sv",
    "rtl/tmu_secded_decode.sv",
    "rtl/tmu_bank_way.sv",
    "rtl/tmu_secded_encode.sv",
    "rtl/tmu_sram_256x128.sv",
    "rtl/tmu_bank.sv",
    "rtl/tmu_control.sv",
    "rtl/tmu_hash.sv",
    "rtl/tmu_ingress.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_sync.sv",
    "rtl/tmu_record_fifo.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_result_buffer.sv",
    "rtl/tmu_sram_64x28.sv",
    "rtl/tmu_wild_handles.sv",
    "rtl/tmu_wild_history.sv",
    "rtl/tmu_wild_list.sv",
    "rtl/tmu_wild_merge.sv",
    "rtl/tmu_wild_quarters.sv",
    "rtl/tmu_wild_records.sv",
    "rtl/tmu_wild_removal.sv",
    "rtl/tmu_wild_results.sv",
    "rtl/tmu_wild.sv",
    "rtl/tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "hst_clk",
      "period_ns": 1.4286,
      "target_ns": 1.4286
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hst_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "model/tmu_model.sv",
      "tb/tmu_tb_pkg.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=ordering,ordering_directed",
      "+test=wildcard_repost,wildcard_slots,wild_steady_miss",
      "+test=long_lived,removal_ages,seed_stale,list_credit,bank_slots,post_rate",
      "+test=record_backpressure,record_queue,fatal_groups",
      "+test=reject_order,reject_drop,credit_hang,reject_removal,reused_way",
      "+test=generation,ack_behind",
      "+test=window",
      "+test=host_reset,resync_number,resync_result_drain,fence_number,host_reset_phase",
      "+test=core_reset,resume_drop,fence",
      "+test=ecc,handle_ecc,fatal_sets",
      "+test=result_backpressure,flush_clear,corr_ways"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tmu_model.sv",
  "macros": [
    "tmu_bank",
    "tmu_wild",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmu.tcl",
    "sdc": [
      "constraints/tmu_func.sdc"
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
