// Token buffer in front of the dispatcher, holding tokens without their offset
module dcmp_token_buffer
  import dcmp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    token_valid,
  // The offset field is dropped because the dispatcher counts its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOKEN_W-1:0]      token_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    token_ready,

  output logic                    item_valid,
  output logic [TOKEN_ITEM_W-1:0] item,
  input  logic                    item_take
);

  localparam int DEPTH = TOKEN_BUFFER_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int BODY_W = TOKEN_ITEM_W - 2;

  // Storage
  logic [COUNT_W-1:0] count;
  logic               push;
  logic               pop;

  assign push = token_valid;
  assign pop = item_take;

  dcmp_fifo #(
    .WIDTH (TOKEN_ITEM_W),
    .DEPTH (DEPTH),
    .NAME  ("token buffer")
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .write_data ({token_data[TOKEN_KIND_LSB +: 2], token_data[BODY_W-1:0]}),
    .pop        (pop),
    .read_data  (item),
    .count      (count)
  );

  assign item_valid = (count != '0);

  // Credit
  // A token can still land in the first cycle that ready shows low, on top of the window, so ready
  // stays high only while WINDOW + 2 entries are free.
  logic [COUNT_W-1:0] committed;

  assign committed = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_ready <= 1'b0;
    end else begin
      token_ready <= committed <= COUNT_W'(DEPTH - TOKEN_CREDIT_WINDOW - 2);
    end
  end

endmodule
