{
  "top": "pce_top",
  "files": [
    "build/r14/src/rtl/pce_pkg.sv",
    "build/r14/src/rtl/pce_clock_gate.sv",
    "build/r14/src/rtl/pce_sync2.sv",
    "build/r14/src/rtl/pce_check_enable.sv",
    "build/r14/src/rtl/pce_sram_sp_128x64.sv",
    "build/r14/src/rtl/pce_sram_rf_128x64.sv",
    "build/r14/src/rtl/pce_hash.sv",
    "build/r14/src/rtl/pce_bucket_valid.sv",
    "build/r14/src/rtl/pce_hash_banks.sv",
    "build/r14/src/rtl/pce_byte_rotate.sv",
    "build/r14/src/rtl/pce_byte_window.sv",
    "build/r14/src/rtl/pce_history_banks.sv",
    "build/r14/src/rtl/pce_history_arbiter.sv",
    "build/r14/src/rtl/pce_rotate_compare.sv",
    "build/r14/src/rtl/pce_finder_control.sv",
    "build/r14/src/rtl/pce_finder.sv",
    "build/r14/src/rtl/pce_fill_control.sv",
    "build/r14/src/rtl/pce_page_control.sv",
    "build/r14/src/rtl/pce_parser.sv",
    "build/r14/src/rtl/pce_token_formatter.sv",
    "build/r14/src/rtl/pce_byte_packer.sv",
    "build/r14/src/rtl/pce_frame_port.sv",
    "build/r14/src/rtl/pce_ring_node.sv",
    "build/r14/src/rtl/pce_slice_registers.sv",
    "build/r14/src/rtl/pce_slice.sv",
    "build/r14/src/rtl/pce_reset_sync.sv",
    "build/r14/src/rtl/pce_sram_sp_256x64.sv",
    "build/r14/src/rtl/pce_sram_sp_256x128.sv",
    "build/r14/src/rtl/pce_dsc_queue.sv",
    "build/r14/src/rtl/pce_dispatch.sv",
    "build/r14/src/rtl/pce_inflight_table.sv",
    "build/r14/src/rtl/pce_fill_router.sv",
    "build/r14/src/rtl/pce_staging.sv",
    "build/r14/src/rtl/pce_link_arbiter.sv",
    "build/r14/src/rtl/pce_return_queue.sv",
    "build/r14/src/rtl/pce_top_regs.sv",
    "build/r14/src/rtl/pce_slice_port.sv",
    "build/r14/src/rtl/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/r14/src/tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r14/src/tests/cases"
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
      "+test=queue_full +seed=16",
      "+test=sequence +seed=9",
      "+test=ring +seed=10",
      "+test=edges +seed=11",
      "+test=slice +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r14/src/model/pce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "pce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/r14.mk",
    "sdc": [
      "constraints/pce_top_1100.func.sdc"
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
