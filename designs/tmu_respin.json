{
  "top": "tmu",
  "files": [
    "build/respin/rtl/tmu_pkg.sv",
    "build/respin/rtl/tmu_arbiter.sv",
    "build/respin/rtl/tmu_bank_sort.sv",
    "build/respin/rtl/tmu_bank_valid.sv",
    "build/respin/rtl/tmu_secded_decode.sv",
    "build/respin/rtl/tmu_bank_way.sv",
    "build/respin/rtl/tmu_secded_encode.sv",
    "build/respin/rtl/tmu_sram_256x128.sv",
    "build/respin/rtl/tmu_bank.sv",
    "build/respin/rtl/tmu_control.sv",
    "build/respin/rtl/tmu_hash.sv",
    "build/respin/rtl/tmu_ingress.sv",
    "build/respin/rtl/tmu_clock_gate.sv",
    "build/respin/rtl/tmu_sync.sv",
    "build/respin/rtl/tmu_record_fifo.sv",
    "build/respin/rtl/tmu_reset_sync.sv",
    "build/respin/rtl/tmu_result_buffer.sv",
    "build/respin/rtl/tmu_sram_64x28.sv",
    "build/respin/rtl/tmu_wild_handles.sv",
    "build/respin/rtl/tmu_wild_history.sv",
    "build/respin/rtl/tmu_wild_list.sv",
    "build/respin/rtl/tmu_wild_merge.sv",
    "build/respin/rtl/tmu_wild_quarters.sv",
    "build/respin/rtl/tmu_wild_records.sv",
    "build/respin/rtl/tmu_wild_removal.sv",
    "build/respin/rtl/tmu_wild_results.sv",
    "build/respin/rtl/tmu_wild.sv",
    "build/respin/rtl/tmu.sv"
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
      "build/respin/tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=ordering,ordering_directed",
      "+test=wildcard_repost,wildcard_slots",
      "+test=long_lived,removal_ages",
      "+test=record_backpressure,record_queue",
      "+test=reject_order,reject_drop",
      "+test=generation",
      "+test=window",
      "+test=host_reset,resync_number,resync_result_drain",
      "+test=core_reset,resume_drop",
      "+test=ecc,handle_ecc",
      "+test=result_backpressure"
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
