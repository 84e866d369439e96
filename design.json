{
  "top": "pce_top",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sync2.sv",
    "rtl/pce_check_enable.sv",
    "rtl/pce_sram_sp_128x64.sv",
    "rtl/pce_sram_rf_128x64.sv",
    "rtl/pce_hash.sv",
    "rtl/pce_bucket_valid.sv",
    "rtl/pce_hash_banks.sv",
    "rtl/pce_byte_rotate.sv",
    "rtl/pce_byte_window.sv",
    "rtl/pce_history_banks.sv",
    "rtl/pce_history_arbiter.sv",
    "rtl/pce_rotate_compare.sv",
    "rtl/pce_finder_control.sv",
    "rtl/pce_finder.sv",
    "rtl/pce_fill_control.sv",
    "rtl/pce_page_control.sv",
    "rtl/pce_parser.sv",
    "rtl/pce_token_formatter.sv",
    "rtl/pce_byte_packer.sv",
    "rtl/pce_frame_port.sv",
    "rtl/pce_ring_node.sv",
    "rtl/pce_slice_registers.sv",
    "rtl/pce_slice.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_sram_sp_256x64.sv",
    "rtl/pce_sram_sp_256x128.sv",
    "rtl/pce_dsc_queue.sv",
    "rtl/pce_dispatch.sv",
    "rtl/pce_inflight_table.sv",
    "rtl/pce_fill_router.sv",
    "rtl/pce_staging.sv",
    "rtl/pce_link_arbiter.sv",
    "rtl/pce_return_queue.sv",
    "rtl/pce_top_regs.sv",
    "rtl/pce_slice_port.sv",
    "rtl/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stored +seed=1",
      "+test=r1 +seed=1",
      "+test=reset +seed=3",
      "+test=min_reset +seed=5",
      "+test=stalls +seed=6",
      "+test=snoop +seed=7",
      "+test=queue_full +seed=8",
      "+test=sequence +seed=9",
      "+test=ring +seed=10",
      "+test=edges +seed=11",
      "+test=slice +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "pce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
