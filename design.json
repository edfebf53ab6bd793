{
  "top": "cumbia_ofmt",
  "files": [
    "rtl/ofmt_pkg.sv",
    "rtl/back_end.sv",
    "rtl/bank_crossbar.sv",
    "rtl/cfg_decoder.sv",
    "rtl/chroma_line.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/cumbia_ofmt.sv",
    "rtl/decode_lane.sv",
    "rtl/distributor.sv",
    "rtl/fetch_fifo.sv",
    "rtl/frame_control.sv",
    "rtl/front_end.sv",
    "rtl/header_cache.sv",
    "rtl/output_formatter.sv",
    "rtl/payload_buffer.sv",
    "rtl/recon_lane.sv",
    "rtl/regfile_64x64.sv",
    "rtl/residual_decoder.sv",
    "rtl/round_robin.sv",
    "rtl/row_buffer.sv",
    "rtl/row_walker.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/tile_fetcher.sv",
    "rtl/tile_order.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mem",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cumbia_ofmt_tb",
    "files": [
      "tb/models/kit_cells.sv",
      "tb/axi_memory.sv",
      "tb/stream_checker.sv",
      "tb/cfg_driver.sv",
      "tb/cumbia_ofmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/timing"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=depth_8to8,depth_10to8,depth_8to10,high_address +registers +junk_header",
      "+test=cases +cases=errors,errors_8bit,errors_axi +decerr=depth_10to8",
      "+test=cases +cases=split4k,chroma_edge +latency=120 +ar_gap=20 +r_gap=20",
      "+test=backpressure",
      "+test=crop",
      "+test=b2b",
      "+test=fullscale",
      "+test=reset",
      "+test=abort_stall",
      "+test=abort_address",
      "+test=backpressure +cases=workload,crop_top_4t1,b2b_b +seed=5 +ready_on=200 +ready_off=1500"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cumbia_ofmt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_d2_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
