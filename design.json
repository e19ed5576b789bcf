{
  "top": "grayling_mcrs",
  "files": [
    "rtl/mcrs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_64x28.sv",
    "rtl/incrementer.sv",
    "rtl/decrementer.sv",
    "rtl/elastic_buffer.sv",
    "rtl/crc8.sv",
    "rtl/envelope_parser.sv",
    "rtl/deskew_buffer.sv",
    "rtl/context_file.sv",
    "rtl/merger_lane_decode.sv",
    "rtl/merger_order.sv",
    "rtl/merger_pack.sv",
    "rtl/merger.sv",
    "rtl/block_manager.sv",
    "rtl/reassembly_store.sv",
    "rtl/descriptor_queue.sv",
    "rtl/skid_fifo.sv",
    "rtl/output_engine.sv",
    "rtl/register_block.sv",
    "rtl/grayling_mcrs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7111,
      "target_ns": 0.7111
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grayling_mcrs_tb",
    "files": [
      "tb/models/sram_activity_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/grayling_mcrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1fs",
    "plusargs": [
      "+test=workload",
      "+test=ppm_skew",
      "+test=errors",
      "+test=alignment_a",
      "+test=alignment_b",
      "+test=stress",
      "+test=cases",
      "+test=config",
      "+test=backpressure",
      "+test=resets",
      "+test=shift",
      "+test=duplicate_llid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_goodput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low Power Design of Gray and T0 Codecs for the Address Bus"
    ]
  }
}
