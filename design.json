{
  "top": "geneve_decap",
  "files": [
    "rtl/geneve_decap_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/stream_input.sv",
    "rtl/header_parser.sv",
    "rtl/option_walker.sv",
    "rtl/option_match.sv",
    "rtl/metadata_extract.sv",
    "rtl/vni_lookup.sv",
    "rtl/table_access.sv",
    "rtl/frame_control.sv",
    "rtl/descriptor_queue.sv",
    "rtl/skid_buffer.sv",
    "rtl/frame_realign.sv",
    "rtl/stream_output.sv",
    "rtl/axil_slave.sv",
    "rtl/control_regs.sv",
    "rtl/stat_counters.sv",
    "rtl/geneve_decap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_geneve_decap",
    "files": [
      "model/geneve_model_pkg.sv",
      "tb/tb_frames_pkg.sv",
      "sim/fakeram7_64x256.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_256x32.sv",
      "tb/tb_geneve_decap.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=single_frames",
      "+test=overload",
      "+test=tables",
      "+test=spacing",
      "+test=offsets",
      "+test=backpressure",
      "+test=corners",
      "+test=windows"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/geneve_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
