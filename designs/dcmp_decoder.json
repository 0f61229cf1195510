{
  "top": "dcmp_decoder",
  "files": [
    "rtl/dcmp_pkg.sv",
    "rtl/dcmp_bit_aligner.sv",
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_code_length_store.sv",
    "rtl/dcmp_fifo.sv",
    "rtl/dcmp_decoder_input_fifo.sv",
    "rtl/dcmp_header_builder.sv",
    "rtl/dcmp_sram_128x64.sv",
    "rtl/dcmp_symbol_decoder.sv",
    "rtl/dcmp_sram_256x64.sv",
    "rtl/dcmp_token_store.sv",
    "rtl/dcmp_token_writer.sv",
    "rtl/dcmp_decoder.sv"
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
      "rtl/dcmp_axil_slave.sv",
      "rtl/dcmp_band_stage.sv",
      "rtl/dcmp_crossbar.sv",
      "rtl/dcmp_dispatcher.sv",
      "rtl/dcmp_drain.sv",
      "rtl/dcmp_input_port.sv",
      "rtl/dcmp_lane_bank_arbiter.sv",
      "rtl/dcmp_lane_bank_port.sv",
      "rtl/dcmp_lane_op_decode.sv",
      "rtl/dcmp_lane_copy_engine.sv",
      "rtl/dcmp_lane_op_queue.sv",
      "rtl/dcmp_lane_report.sv",
      "rtl/dcmp_lane_serve_queue.sv",
      "rtl/dcmp_lane_writer.sv",
      "rtl/dcmp_lane.sv",
      "rtl/dcmp_output_port.sv",
      "rtl/dcmp_registers.sv",
      "rtl/dcmp_round_control.sv",
      "rtl/dcmp_sync.sv",
      "rtl/dcmp_token_buffer.sv",
      "rtl/dcmp_engine.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/dcmp_axil_master.sv",
      "tb/dcmp_stream_sink.sv",
      "tb/dcmp_stream_source.sv",
      "tb/dcmp_engine_tb.sv"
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
      "+test=zeroruns",
      "+test=chains",
      "+test=limits",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both"
    ],
    "instance": "dut.u_decoder"
  },
  "spec": "doc/specification.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp_decoder/config.mk",
    "sdc": [
      "constraints/dcmp_decoder.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
