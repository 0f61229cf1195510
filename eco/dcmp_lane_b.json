{
  "top": "dcmp_lane",
  "files": [
    "build/eco/src/rtl/dcmp_pkg.sv",
    "build/eco/src/rtl/dcmp_clock_gate.sv",
    "build/eco/src/rtl/dcmp_lane_bank_arbiter.sv",
    "build/eco/src/rtl/dcmp_sram_256x64.sv",
    "build/eco/src/rtl/dcmp_lane_bank_port.sv",
    "build/eco/src/rtl/dcmp_lane_op_decode.sv",
    "build/eco/src/rtl/dcmp_lane_copy_engine.sv",
    "build/eco/src/rtl/dcmp_lane_op_queue.sv",
    "build/eco/src/rtl/dcmp_lane_report.sv",
    "build/eco/src/rtl/dcmp_lane_serve_queue.sv",
    "build/eco/src/rtl/dcmp_lane_writer.sv",
    "build/eco/src/rtl/dcmp_lane_eco_checker.sv",
    "build/eco/src/rtl/dcmp_lane.sv"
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
    "sync": true
  },
  "bench": {
    "top": "dcmp_engine_tb",
    "files": [
      "build/eco/src/rtl/dcmp_axil_slave.sv",
      "build/eco/src/rtl/dcmp_band_stage.sv",
      "build/eco/src/rtl/dcmp_bit_aligner.sv",
      "build/eco/src/rtl/dcmp_code_length_store.sv",
      "build/eco/src/rtl/dcmp_crossbar.sv",
      "build/eco/src/rtl/dcmp_fifo.sv",
      "build/eco/src/rtl/dcmp_decoder_input_fifo.sv",
      "build/eco/src/rtl/dcmp_header_builder.sv",
      "build/eco/src/rtl/dcmp_sram_128x64.sv",
      "build/eco/src/rtl/dcmp_symbol_decoder.sv",
      "build/eco/src/rtl/dcmp_token_store.sv",
      "build/eco/src/rtl/dcmp_token_writer.sv",
      "build/eco/src/rtl/dcmp_decoder.sv",
      "build/eco/src/rtl/dcmp_dispatcher.sv",
      "build/eco/src/rtl/dcmp_drain.sv",
      "build/eco/src/rtl/dcmp_input_port.sv",
      "build/eco/src/rtl/dcmp_output_port.sv",
      "build/eco/src/rtl/dcmp_registers.sv",
      "build/eco/src/rtl/dcmp_round_control.sv",
      "build/eco/src/rtl/dcmp_sync.sv",
      "build/eco/src/rtl/dcmp_token_buffer.sv",
      "build/eco/src/rtl/dcmp_engine.sv",
      "build/eco/src/tb/models/fakeram7_128x64.sv",
      "build/eco/src/tb/models/fakeram_256x64.sv",
      "build/eco/src/tb/dcmp_axil_master.sv",
      "build/eco/src/tb/dcmp_stream_sink.sv",
      "build/eco/src/tb/dcmp_stream_source.sv",
      "build/eco/src/tb/dcmp_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=short",
      "+test=chains",
      "+test=limits",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both",
      "+test=hold",
      "+test=eco"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp_lane/config.mk",
    "sdc": [
      "constraints/dcmp_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
