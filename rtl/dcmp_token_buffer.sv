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
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int BODY_W = TOKEN_ITEM_W - 2;

  // Storage
  logic [TOKEN_ITEM_W-1:0] storage [DEPTH];
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [COUNT_W-1:0]      count;
  logic                    push;
  logic                    pop;

  assign push = token_valid;
  assign pop = item_take;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (push && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [TOKEN_ITEM_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {token_data[TOKEN_KIND_LSB +: 2], token_data[BODY_W-1:0]};
    end

    assign storage[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    assert (!(push && !pop && count == COUNT_W'(DEPTH))) else $error("token buffer overflow");
    assert (!(pop && count == '0)) else $error("token buffer underflow");
  end

  assign item_valid = (count != '0);
  assign item = storage[read_pointer];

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
