// Token halves and the in-order token read port
//
// Four 256x64 SRAMs form two halves of 512 tokens (SRAMs 0 and 1, SRAMs 2 and 3), token i of a half in SRAM
// i[0] at word i[8:1]. The writer fills one half and closes it when it is full or holds a record's closing
// token, then moves to the other half once the reader has emptied it. The reader sends a closed half in
// order, one token a cycle while token_ready is high, and frees it after its last token.
module dcmp_token_store
  import dcmp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  output logic               write_ready,
  input  logic               token_write,
  input  logic [TOKEN_W-1:0] token_write_data,
  input  logic               token_closes,

  input  logic               token_ready,
  output logic               token_valid,
  output logic [TOKEN_W-1:0] token_data
);

  // write side
  logic               write_half;
  logic [8:0]         write_index;
  logic [3:0]         pin_write;
  logic [7:0]         pin_address;
  logic [63:0]        pin_data;
  logic               close_pending;
  logic               close_half;
  logic [9:0]         close_count;

  // halves
  logic [1:0]         full;
  logic [9:0]         half_count [2];

  // read side
  logic               read_half;
  logic [8:0]         read_index;
  logic               read_issue;
  logic [3:0]         read_enable;
  logic               read_last;
  logic               data_valid;
  logic [1:0]         data_sram;
  logic [63:0]        read_data [4];

  assign write_ready = !full[write_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      write_index <= 9'd0;
      pin_write <= 4'd0;
      close_pending <= 1'b0;
    end else begin
      pin_write <= 4'd0;
      close_pending <= 1'b0;
      if (token_write) begin
        pin_write <= 4'd1 << {write_half, write_index[0]};
        write_index <= write_index + 9'd1;
        if (token_closes || (write_index == 9'(HALF_TOKENS - 1))) begin
          close_pending <= 1'b1;
          close_half <= write_half;
          close_count <= {1'b0, write_index} + 10'd1;
          write_half <= !write_half;
          write_index <= 9'd0;
        end
      end
      assert (!(token_write && full[write_half]))
        else $error("token write into a half that is still being read");
    end
  end

  always_ff @(posedge clk) begin
    if (token_write) begin
      pin_address <= write_index[8:1];
      pin_data <= token_write_data;
    end
  end

  // A closed half becomes readable one cycle after its closing token was registered, so that the reader's
  // first access never meets the last write at an SRAM.
  assign read_issue = full[read_half] && token_ready;
  assign read_last = {1'b0, read_index} + 10'd1 == half_count[read_half];
  assign read_enable = read_issue ? (4'd1 << {read_half, read_index[0]}) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      read_half <= 1'b0;
      read_index <= 9'd0;
      data_valid <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      if (close_pending) begin
        full[close_half] <= 1'b1;
        half_count[close_half] <= close_count;
      end
      data_valid <= read_issue;
      data_sram <= {read_half, read_index[0]};
      if (read_issue) begin
        read_index <= read_index + 9'd1;
        if (read_last) begin
          full[read_half] <= 1'b0;
          read_half <= !read_half;
          read_index <= 9'd0;
        end
      end
      token_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      token_data <= read_data[data_sram];
    end
  end

  // SRAMs
  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    dcmp_sram_256x64 u_tokens (
      .clk        (clk),
      .enable     (pin_write[sram] || read_enable[sram]),
      .write      (pin_write[sram]),
      .address    (pin_write[sram] ? pin_address : read_index[8:1]),
      .write_data (pin_data),
      .read_data  (read_data[sram])
    );
  end

endmodule
