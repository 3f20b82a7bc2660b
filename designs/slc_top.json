{
  "top": "slc_top",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_sram_256x128.sv",
    "rtl/slc_sram_64x256.sv",
    "rtl/slc_regfile_128x64.sv",
    "rtl/slc_find_first.sv",
    "rtl/slc_dir_ecc_check.sv",
    "rtl/slc_dir_ecc_correct.sv",
    "rtl/slc_dir_ecc_encode.sv",
    "rtl/slc_dir_ecc_decode.sv",
    "rtl/slc_dir_write_buffer.sv",
    "rtl/slc_tag_array.sv",
    "rtl/slc_directory_array.sv",
    "rtl/slc_data_array.sv",
    "rtl/slc_fill_buffer.sv",
    "rtl/slc_transaction_table.sv",
    "rtl/slc_spill_engine.sv",
    "rtl/slc_bank_lookup.sv",
    "rtl/slc_bank_sequencer.sv",
    "rtl/slc_bank_station_east.sv",
    "rtl/slc_bank_station_west.sv",
    "rtl/slc_bank.sv",
    "rtl/slc_sync.sv",
    "rtl/slc_reset_sync.sv",
    "rtl/slc_round_robin.sv",
    "rtl/slc_queue.sv",
    "rtl/slc_ingress.sv",
    "rtl/slc_lane_scheduler.sv",
    "rtl/slc_lane_east.sv",
    "rtl/slc_lane_west.sv",
    "rtl/slc_read_merge.sv",
    "rtl/slc_snoop_queue.sv",
    "rtl/slc_memory_queue.sv",
    "rtl/slc_writeback_buffer.sv",
    "rtl/slc_apb_bridge.sv",
    "rtl/slc_registers.sv",
    "rtl/slc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "tb",
    "files": [
      "tb/slc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_line",
      "+test=crossing",
      "+test=table_full",
      "+test=spill",
      "+test=random",
      "+test=random_dense",
      "+test=cases",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=reset_handshake"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slc_model.py",
  "macros": [
    "slc_bank",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_top/config.mk",
    "sdc": [
      "constraints/slc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Ugryumov, Digital Circuit Design, 3rd ed., section 2.7"
    ]
  }
}
