module dcmp_lane
  import dcmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,

  // granule ops from the dispatcher
  input  logic                     op_valid,
  input  logic [OP_W-1:0]          op_data,
  output logic                     op_ready,

  // resolved watermark and oldest incomplete op
  input  logic [OFFSET_W-1:0]      frontier,
  output logic                     low_valid,
  output logic [OFFSET_W-1:0]      low_byte,

  // source reads issued by this lane
  output logic                     read_valid,
  output logic [GRANULE_W-1:0]     read_granule,
  output logic                     read_slot,
  input  logic                     read_rvalid0,
  input  logic [63:0]              read_rdata0,
  input  logic                     read_rvalid1,
  input  logic [63:0]              read_rdata1,

  // source reads served from this lane's banks
  input  logic                     serve_valid,
  input  logic [LOCAL_INDEX_W-1:0] serve_index,
  input  logic [READ_TAG_W-1:0]    serve_tag,
  output logic                     serve_rvalid,
  output logic [READ_TAG_W-1:0]    serve_rtag,
  output logic [63:0]              serve_rdata,

  // output drain
  input  logic                     drain_valid,
  input  logic [LOCAL_INDEX_W-1:0] drain_index,
  output logic                     drain_rvalid,
  output logic [63:0]              drain_rdata,

  // statistics
  output logic [DEFER_COUNT_W-1:0] defer_count,
  output logic                     defer_event
);

endmodule
