// One bank of the lane: arbiter, address and write-data selection, and the SRAM
module dcmp_lane_bank_port
  import dcmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // requests for this bank, highest priority first
  input  logic                   drain_request,
  input  logic [BANK_WORD_W-1:0] drain_word,
  input  logic                   dispatch_request,
  input  logic                   dispatch_write,
  input  logic [BANK_WORD_W-1:0] dispatch_word,
  input  logic [63:0]            dispatch_data,
  input  logic                   serve_request,
  input  logic [BANK_WORD_W-1:0] serve_word,
  input  logic                   retry_request,
  input  logic                   retry_write,
  input  logic [BANK_WORD_W-1:0] retry_word,
  input  logic [63:0]            retry_data,

  output logic                   drain_grant,
  output logic                   dispatch_grant,
  output logic                   serve_grant,
  output logic                   retry_grant,
  output logic [63:0]            read_data
);

  logic                   enable;
  logic                   write;
  logic [BANK_WORD_W-1:0] address;
  logic [63:0]            write_data;

  dcmp_lane_bank_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .drain_request    (drain_request),
    .dispatch_request (dispatch_request),
    .dispatch_write   (dispatch_write),
    .serve_request    (serve_request),
    .retry_request    (retry_request),
    .retry_write      (retry_write),
    .drain_grant      (drain_grant),
    .dispatch_grant   (dispatch_grant),
    .serve_grant      (serve_grant),
    .retry_grant      (retry_grant),
    .enable           (enable),
    .write            (write)
  );

  // The grants are one-hot, so the address is an AND-OR of the four words
  assign address = ({BANK_WORD_W{drain_grant}} & drain_word)
                 | ({BANK_WORD_W{dispatch_grant}} & dispatch_word)
                 | ({BANK_WORD_W{serve_grant}} & serve_word)
                 | ({BANK_WORD_W{retry_grant}} & retry_word);

  assign write_data = retry_grant ? retry_data : dispatch_data;

  dcmp_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
