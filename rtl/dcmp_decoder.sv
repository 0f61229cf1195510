module dcmp_decoder
  import dcmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,

  // compressed beats from the top's port registers
  input  logic                     in_valid,
  input  logic [63:0]              in_data,
  input  logic [7:0]               in_keep,
  input  logic                     in_last,
  output logic                     in_ready,

  // tokens to the dispatcher
  output logic                     token_valid,
  output logic [TOKEN_W-1:0]       token_data,
  input  logic                     token_ready,

  // status
  output logic                     busy
);

endmodule
