// Decoder partition: pass one of the engine, compressed beats in and tokens out
//
// Beats enter a credit-controlled FIFO, and the bit aligner presents them as a bit window to the header builder
// and the symbol decoder, one block at a time. The token writer packs the decoded symbols into tokens with
// their output offsets and fills the token halves, which the read port sends in order. Every port is
// registered inside the partition, the reset input too.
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

  logic                    reset_n;

  // port registers
  logic                    in_valid_q;
  logic [63:0]             in_data_q;
  logic [7:0]              in_keep_q;
  logic                    in_last_q;
  logic                    token_ready_q;

  // input FIFO and aligner
  logic                    fifo_room;
  logic                    head_valid;
  logic [63:0]             head_data;
  logic [3:0]              head_bytes;
  logic                    head_last;
  logic                    pop;
  logic [5:0]              consume_bits;
  logic                    discard;
  logic                    next_record;
  logic [31:0]             window_bits;
  logic [7:0]              valid_bits;
  logic                    last_taken;

  // header builder
  logic                    header_start;
  logic                    header_abort;
  logic                    header_active;
  logic                    header_waiting;
  logic                    header_done;
  logic [1:0]              header_result;
  logic [3:0]              header_error;
  logic                    header_final;
  logic [5:0]              header_consume_bits;
  logic                    store_shift;
  logic [3:0]              store_in;
  logic [3:0]              store_head;
  logic                    builder_lit_enable;
  logic                    builder_lit_write;
  logic [6:0]              builder_lit_address;
  logic [63:0]             builder_lit_write_data;
  logic [63:0]             lit_read_data;
  logic                    builder_dist_enable;
  logic                    builder_dist_write;
  logic [6:0]              builder_dist_address;
  logic [63:0]             builder_dist_write_data;
  logic [14:0][15:0]       lit_limit;
  logic [14:0][8:0]        lit_base;
  logic [14:0][15:0]       dist_limit;
  logic [14:0][4:0]        dist_base;

  // token path
  logic                    writer_room;
  logic                    writer_abort;
  logic [RECORD_TAG_W-1:0] writer_abort_tag;
  logic                    item_valid;
  logic [ITEM_W-1:0]       item;
  logic                    store_ready;
  logic                    token_write;
  logic [TOKEN_W-1:0]      token_write_data;
  logic                    token_closes;

  // busy
  logic                    record_start;
  logic [5:0]              open_records;
  logic                    end_sent;

  // Chains are stitched by the scan stage; until then the outputs stay low
  assign scan_out = '0;

  // reset and port registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      token_ready_q <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      token_ready_q <= token_ready;
      in_ready <= fifo_room;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_keep_q <= in_keep;
    in_last_q <= in_last;
  end

  // input
  dcmp_decoder_input_fifo u_input_fifo (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .write_valid (in_valid_q),
    .write_data  (in_data_q),
    .write_keep  (in_keep_q),
    .write_last  (in_last_q),
    .room        (fifo_room),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_bytes  (head_bytes),
    .head_last   (head_last),
    .pop         (pop)
  );

  dcmp_bit_aligner u_bit_aligner (
    .clk          (clk),
    .rst_n        (reset_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_bytes   (head_bytes),
    .head_last    (head_last),
    .pop          (pop),
    .consume_bits (consume_bits),
    .discard      (discard),
    .next_record  (next_record),
    .window_bits  (window_bits),
    .valid_bits   (valid_bits),
    .last_taken   (last_taken)
  );

  // headers and tables
  dcmp_code_length_store u_length_store (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .shift    (store_shift),
    .shift_in (store_in),
    .head     (store_head)
  );

  dcmp_header_builder u_header_builder (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (header_start),
    .abort           (header_abort),
    .window_bits     (window_bits),
    .valid_bits      (valid_bits),
    .last_taken      (last_taken),
    .consume_bits    (header_consume_bits),
    .active          (header_active),
    .waiting         (header_waiting),
    .done            (header_done),
    .result          (header_result),
    .error_code      (header_error),
    .final_block     (header_final),
    .store_shift     (store_shift),
    .store_in        (store_in),
    .store_head      (store_head),
    .lit_enable      (builder_lit_enable),
    .lit_write       (builder_lit_write),
    .lit_address     (builder_lit_address),
    .lit_write_data  (builder_lit_write_data),
    .lit_read_data   (lit_read_data),
    .dist_enable     (builder_dist_enable),
    .dist_write      (builder_dist_write),
    .dist_address    (builder_dist_address),
    .dist_write_data (builder_dist_write_data),
    .lit_limit       (lit_limit),
    .lit_base        (lit_base),
    .dist_limit      (dist_limit),
    .dist_base       (dist_base)
  );

  // symbols
  dcmp_symbol_decoder u_symbol_decoder (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .window_bits             (window_bits),
    .valid_bits              (valid_bits),
    .last_taken              (last_taken),
    .consume_bits            (consume_bits),
    .discard                 (discard),
    .next_record             (next_record),
    .header_start            (header_start),
    .header_abort            (header_abort),
    .header_active           (header_active),
    .header_waiting          (header_waiting),
    .header_done             (header_done),
    .header_result           (header_result),
    .header_error            (header_error),
    .header_final            (header_final),
    .header_consume_bits     (header_consume_bits),
    .lit_limit               (lit_limit),
    .lit_base                (lit_base),
    .dist_limit              (dist_limit),
    .dist_base               (dist_base),
    .builder_lit_enable      (builder_lit_enable),
    .builder_lit_write       (builder_lit_write),
    .builder_lit_address     (builder_lit_address),
    .builder_lit_write_data  (builder_lit_write_data),
    .lit_read_data           (lit_read_data),
    .builder_dist_enable     (builder_dist_enable),
    .builder_dist_write      (builder_dist_write),
    .builder_dist_address    (builder_dist_address),
    .builder_dist_write_data (builder_dist_write_data),
    .writer_room             (writer_room),
    .writer_abort            (writer_abort),
    .writer_abort_tag        (writer_abort_tag),
    .item_valid              (item_valid),
    .item                    (item)
  );

  // tokens
  dcmp_token_writer u_token_writer (
    .clk          (clk),
    .rst_n        (reset_n),
    .item_valid   (item_valid),
    .item         (item),
    .room         (writer_room),
    .abort        (writer_abort),
    .abort_tag    (writer_abort_tag),
    .store_ready  (store_ready),
    .token_write  (token_write),
    .token_data   (token_write_data),
    .token_closes (token_closes)
  );

  dcmp_token_store u_token_store (
    .clk              (clk),
    .rst_n            (reset_n),
    .write_ready      (store_ready),
    .token_write      (token_write),
    .token_write_data (token_write_data),
    .token_closes     (token_closes),
    .token_ready      (token_ready_q),
    .token_valid      (token_valid),
    .token_data       (token_data)
  );

  // busy from a record's first beat to its closing token
  assign end_sent = token_valid && token_data[TOKEN_KIND_LSB + 1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_start <= 1'b1;
      open_records <= 6'd0;
      busy <= 1'b0;
    end else begin
      if (in_valid_q) begin
        record_start <= in_last_q;
      end
      open_records <= open_records + 6'(in_valid_q && record_start) - 6'(end_sent);
      busy <= (open_records != 6'd0) || (in_valid_q && record_start);
    end
  end

endmodule
