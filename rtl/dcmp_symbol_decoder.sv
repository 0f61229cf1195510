// Block sequencer, stored-block copy and the two-cycle Huffman symbol loop
//
// Each block starts in the header builder; stored blocks are then copied up to four bytes a cycle, and table
// blocks run the symbol loop. In the loop's first cycle the per-length limit registers give the code length
// and rank, and the rank goes straight to the table SRAM pins. In the second cycle the SRAM entry gives the
// symbol and its extra-bit count, and the window moves by the code length plus the extra bits. Every result
// leaves through one producer register, which adds the extra bits and hands items to the token writer.
module dcmp_symbol_decoder
  import dcmp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // bit aligner
  input  logic [31:0]             window_bits,
  input  logic [7:0]              valid_bits,
  input  logic                    last_taken,
  output logic [5:0]              consume_bits,
  output logic                    discard,
  output logic                    next_record,

  // header builder
  output logic                    header_start,
  output logic                    header_abort,
  input  logic                    header_active,
  input  logic                    header_waiting,
  input  logic                    header_done,
  input  logic [1:0]              header_result,
  input  logic [3:0]              header_error,
  input  logic                    header_final,
  input  logic [5:0]              header_consume_bits,
  input  logic [14:0][15:0]       lit_limit,
  input  logic [14:0][8:0]        lit_base,
  input  logic [14:0][15:0]       dist_limit,
  input  logic [14:0][4:0]        dist_base,
  input  logic                    builder_lit_enable,
  input  logic                    builder_lit_write,
  input  logic [6:0]              builder_lit_address,
  input  logic [63:0]             builder_lit_write_data,
  output logic [63:0]             lit_read_data,
  input  logic                    builder_dist_enable,
  input  logic                    builder_dist_write,
  input  logic [6:0]              builder_dist_address,
  input  logic [63:0]             builder_dist_write_data,

  // token writer
  input  logic                    writer_room,
  input  logic                    writer_abort,
  input  logic [RECORD_TAG_W-1:0] writer_abort_tag,
  output logic                    item_valid,
  output logic [ITEM_W-1:0]       item
);

  typedef enum logic [3:0] {
    START,
    HEADER,
    ALIGN,
    STORED_LENGTH,
    COPY,
    DECODE,
    FINISH,
    FAIL,
    DISCARD
  } state_t;

  typedef enum logic [2:0] {
    KIND_LITERAL,
    KIND_LENGTH,
    KIND_END,
    KIND_INVALID,
    KIND_DISTANCE
  } kind_t;

  localparam logic [1:0] MODE_ITEM = 2'd0;
  localparam logic [1:0] MODE_LENGTH = 2'd1;
  localparam logic [1:0] MODE_DISTANCE = 2'd2;

  // The window must hold the longest symbol (15 code bits and 13 extra bits) unless the record's last
  // beat is already in it.
  localparam logic [7:0] SYMBOL_BITS_MAX = 8'd28;

  state_t                  state;
  logic [RECORD_TAG_W-1:0] tag;
  logic                    final_block;
  logic [3:0]              error_code;
  logic [15:0]             stored_left;
  logic                    abort_hit;
  logic                    block_end;

  // loop, first cycle
  logic                    table_sel;
  logic                    issued;
  logic                    issue;
  logic                    bits_ready;
  logic [14:0]             code15;
  logic [14:0]             match;
  logic [14:0]             shortest_match;
  logic [3:0]              found_length;
  logic [8:0]              found_rank;
  logic [12:0]             found_extra;
  logic [3:0]              q_length;
  logic [1:0]              q_rank_low;
  logic [12:0]             q_extra;
  logic                    q_no_match;
  logic                    q_table;

  // loop, second cycle
  logic [63:0]             dist_read_data;
  logic [15:0]             lit_entry;
  kind_t                   kind;
  logic [3:0]              extra_count;
  logic [15:0]             entry_value;
  logic [4:0]              symbol_bits;
  logic [12:0]             extra_value;
  logic                    truncated;
  logic                    resolve;

  // stored copy
  logic [2:0]              copy_want;
  logic [15:0]             stored_next;
  logic [2:0]              copy_bytes;
  logic [31:0]             copy_data;

  // producer
  logic                    producer_valid;
  logic [1:0]              producer_mode;
  logic [1:0]              producer_kind;
  logic [2:0]              producer_count;
  logic [31:0]             producer_payload;
  logic [12:0]             producer_add;
  logic [RECORD_TAG_W-1:0] producer_tag;
  logic [8:0]              held_length;
  logic [15:0]             distance;

  // checks
  logic [10:0]             budget_count;
  logic                    budget_active;
  logic                    expect_issue;

  assign abort_hit = writer_abort && (writer_abort_tag == tag) && (state != DISCARD);
  assign bits_ready = (valid_bits >= SYMBOL_BITS_MAX) || last_taken;
  assign issue = (state == DECODE) && !issued && writer_room && bits_ready && !abort_hit;
  assign resolve = (state == DECODE) && issued && !abort_hit;

  // code length and rank
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      code15[14 - i] = window_bits[i];
    end
    for (int i = 0; i < 15; i++) begin
      logic [14:0] code;
      logic [15:0] limit;
      code = code15 >> (14 - i);
      limit = table_sel ? dist_limit[i] : lit_limit[i];
      match[i] = {1'b0, code} < limit;
    end
    for (int i = 0; i < 15; i++) begin
      shortest_match[i] = match[i] && ((match & ((15'd1 << i) - 15'd1)) == 15'd0);
    end
    found_length = 4'd0;
    found_rank = 9'd0;
    found_extra = 13'd0;
    for (int i = 0; i < 15; i++) begin
      logic [8:0] code_low;
      logic [8:0] base;
      code_low = 9'(code15 >> (14 - i));
      base = table_sel ? {4'd0, dist_base[i]} : lit_base[i];
      if (shortest_match[i]) begin
        found_length = found_length | 4'(i + 1);
        found_rank = found_rank | (code_low + base);
        found_extra = found_extra | window_bits[i + 1 +: 13];
      end
    end
  end

  // table SRAMs, the builder owns them while it is active
  dcmp_sram_128x64 u_lit_table (
    .clk        (clk),
    .enable     (header_active ? builder_lit_enable : (issue && !table_sel)),
    .write      (header_active && builder_lit_write),
    .address    (header_active ? builder_lit_address : found_rank[8:2]),
    .write_data (builder_lit_write_data),
    .read_data  (lit_read_data)
  );

  dcmp_sram_128x64 u_dist_table (
    .clk        (clk),
    .enable     (header_active ? builder_dist_enable : (issue && table_sel)),
    .write      (header_active && builder_dist_write),
    .address    (header_active ? builder_dist_address : {2'b00, found_rank[4:0]}),
    .write_data (builder_dist_write_data),
    .read_data  (dist_read_data)
  );

  // symbol entry
  assign lit_entry = lit_read_data[16*q_rank_low +: 16];

  // The entry gives the symbol's whole bit count, and the extra-bit count is derived from it off the
  // window shift path.
  always_comb begin
    if (q_table) begin
      kind = kind_t'(dist_read_data[20] ? KIND_INVALID : KIND_DISTANCE);
      symbol_bits = dist_read_data[25:21];
      extra_count = dist_read_data[19:16];
      entry_value = dist_read_data[15:0];
    end else begin
      case (lit_entry[15:14])
        ENTRY_LITERAL: kind = KIND_LITERAL;
        ENTRY_LENGTH: kind = KIND_LENGTH;
        ENTRY_END: kind = KIND_END;
        default: kind = KIND_INVALID;
      endcase
      symbol_bits = lit_entry[13:9];
      extra_count = 4'(lit_entry[13:9] - {1'b0, q_length});
      entry_value = {7'd0, lit_entry[8:0]};
    end
  end

  assign extra_value = q_extra & 13'((14'd1 << extra_count) - 14'd1);
  assign truncated = last_taken && ({3'd0, symbol_bits} > valid_bits);

  // stored bytes
  assign stored_next = stored_left - {13'd0, copy_bytes};

  always_comb begin
    if (valid_bits >= {2'b00, copy_want, 3'b000}) begin
      copy_bytes = copy_want;
    end else if (last_taken) begin
      copy_bytes = valid_bits[5:3];
    end else begin
      copy_bytes = 3'd0;
    end
    for (int i = 0; i < 4; i++) begin
      copy_data[8*i +: 8] = (3'(i) < copy_bytes) ? window_bits[8*i +: 8] : 8'd0;
    end
  end

  assign block_end = (state == COPY) && writer_room && (copy_bytes != 3'd0) &&
                     (stored_left == {13'd0, copy_bytes});

  // Window consumption. Each amount is already zero when nothing is taken, so the aligner needs no
  // separate enable on its shift path.
  always_comb begin
    consume_bits = 6'd0;
    if (header_active) begin
      consume_bits = header_consume_bits;
    end else begin
      case (state)
        ALIGN: begin
          consume_bits = {3'd0, valid_bits[2:0]};
        end
        STORED_LENGTH: begin
          if ((valid_bits >= 8'd32) && (window_bits[15:0] == ~window_bits[31:16])) begin
            consume_bits = 6'd32;
          end
        end
        COPY: begin
          if (writer_room) begin
            consume_bits = {copy_bytes, 3'b000};
          end
        end
        // The window moves even for a truncated or invalid symbol, which keeps the checks off the shift
        // path. The record is discarded in the next cycle.
        DECODE: begin
          if (resolve && !q_no_match) begin
            consume_bits = {1'b0, symbol_bits};
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign discard = state == DISCARD;
  assign next_record = (state == DISCARD) && last_taken;
  assign header_start = state == START;
  assign header_abort = abort_hit;

  // block sequencing and loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      tag <= '0;
      issued <= 1'b0;
      table_sel <= 1'b0;
      producer_valid <= 1'b0;
      error_code <= ERR_NONE;
    end else begin
      producer_valid <= 1'b0;
      issued <= issue;

      if (issue) begin
        q_length <= found_length;
        q_rank_low <= found_rank[1:0];
        q_extra <= found_extra;
        q_no_match <= shortest_match == 15'd0;
        q_table <= table_sel;
      end

      case (state)
        START: begin
          state <= HEADER;
        end

        HEADER: begin
          if (header_done) begin
            final_block <= header_final;
            table_sel <= 1'b0;
            case (header_result)
              HEADER_STORED: state <= ALIGN;
              HEADER_TABLES: state <= DECODE;
              default: begin
                error_code <= header_error;
                state <= FAIL;
              end
            endcase
          end
        end

        ALIGN: begin
          state <= STORED_LENGTH;
        end

        STORED_LENGTH: begin
          if (valid_bits >= 8'd32) begin
            if (window_bits[15:0] != ~window_bits[31:16]) begin
              error_code <= ERR_STORED_LENGTH;
              state <= FAIL;
            end else if (window_bits[15:0] == 16'd0) begin
              state <= state_t'(final_block ? FINISH : START);
            end else begin
              stored_left <= window_bits[15:0];
              copy_want <= (window_bits[15:0] > 16'd4) ? 3'd4 : window_bits[2:0];
              state <= COPY;
            end
          end else if (last_taken) begin
            error_code <= ERR_TRUNCATED;
            state <= FAIL;
          end
        end

        COPY: begin
          if (writer_room) begin
            if (copy_bytes != 3'd0) begin
              producer_valid <= 1'b1;
              producer_mode <= MODE_ITEM;
              producer_kind <= TOKEN_LITERAL;
              producer_count <= copy_bytes;
              producer_payload <= copy_data;
              producer_add <= 13'd0;
              producer_tag <= tag;
              stored_left <= stored_next;
              copy_want <= (stored_next > 16'd4) ? 3'd4 : stored_next[2:0];
              if (block_end) begin
                state <= state_t'(final_block ? FINISH : START);
              end
            end else if (last_taken) begin
              error_code <= ERR_TRUNCATED;
              state <= FAIL;
            end
          end
        end

        DECODE: begin
          if (resolve) begin
            producer_valid <= 1'b1;
            producer_mode <= MODE_ITEM;
            producer_count <= 3'd1;
            producer_payload <= {16'd0, entry_value};
            producer_add <= extra_value;
            producer_tag <= tag;
            if (q_no_match || (!truncated && (kind == KIND_INVALID))) begin
              producer_kind <= TOKEN_ERROR;
              producer_payload <= {28'd0, ERR_SYMBOL};
              state <= DISCARD;
            end else if (truncated) begin
              producer_kind <= TOKEN_ERROR;
              producer_payload <= {28'd0, ERR_TRUNCATED};
              state <= DISCARD;
            end else begin
              case (kind)
                KIND_LITERAL: begin
                  producer_kind <= TOKEN_LITERAL;
                end
                KIND_LENGTH: begin
                  producer_mode <= MODE_LENGTH;
                  table_sel <= 1'b1;
                end
                KIND_DISTANCE: begin
                  producer_mode <= MODE_DISTANCE;
                  producer_kind <= TOKEN_MATCH;
                  table_sel <= 1'b0;
                end
                default: begin
                  producer_kind <= TOKEN_END;
                  producer_payload <= 32'd0;
                  producer_valid <= final_block;
                  state <= state_t'(final_block ? DISCARD : START);
                end
              endcase
            end
          end
        end

        FINISH: begin
          if (writer_room) begin
            producer_valid <= 1'b1;
            producer_mode <= MODE_ITEM;
            producer_kind <= TOKEN_END;
            producer_count <= 3'd0;
            producer_payload <= 32'd0;
            producer_add <= 13'd0;
            producer_tag <= tag;
            state <= DISCARD;
          end
        end

        FAIL: begin
          if (writer_room) begin
            producer_valid <= 1'b1;
            producer_mode <= MODE_ITEM;
            producer_kind <= TOKEN_ERROR;
            producer_count <= 3'd0;
            producer_payload <= {28'd0, error_code};
            producer_add <= 13'd0;
            producer_tag <= tag;
            state <= DISCARD;
          end
        end

        DISCARD: begin
          if (last_taken) begin
            tag <= tag + 1'b1;
            state <= START;
          end
        end

        default: begin
          state <= START;
        end
      endcase

      if (abort_hit) begin
        issued <= 1'b0;
        state <= DISCARD;
      end
    end
  end

  // producer stage
  assign distance = producer_payload[15:0] + {3'd0, producer_add};
  assign item_valid = producer_valid && (producer_mode != MODE_LENGTH);

  always_comb begin
    if (producer_mode == MODE_DISTANCE) begin
      item = {producer_tag, TOKEN_MATCH, 3'd0, 7'd0, held_length, distance};
    end else begin
      item = {producer_tag, producer_kind, producer_count, producer_payload};
    end
  end

  always_ff @(posedge clk) begin
    if (producer_valid && (producer_mode == MODE_LENGTH)) begin
      held_length <= producer_payload[8:0] + producer_add[8:0];
    end
  end

  // header budget and symbol rate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget_active <= 1'b0;
      budget_count <= 11'd0;
      expect_issue <= 1'b0;
    end else begin
      if (state == START) begin
        budget_active <= 1'b1;
        budget_count <= 11'd0;
      end else if (budget_active) begin
        if ((header_done && (header_result != HEADER_TABLES)) || abort_hit) begin
          budget_active <= 1'b0;
        end else if (issue) begin
          budget_active <= 1'b0;
        end else if (!header_waiting && !((state == DECODE) && (!bits_ready || !writer_room))) begin
          budget_count <= budget_count + 11'd1;
        end
        assert (budget_count < 11'(HEADER_CYCLE_BUDGET))
          else $error("block header and table build took %0d cycles", budget_count);
      end

      expect_issue <= resolve && !q_no_match && !truncated &&
                      ((kind == KIND_LITERAL) || (kind == KIND_LENGTH) || (kind == KIND_DISTANCE));
      if (expect_issue && (state == DECODE) && writer_room && bits_ready && !abort_hit) begin
        assert (issue)
          else $error("symbol loop missed its issue cycle");
      end
      if (state == DECODE) begin
        assert (!(issued && issue))
          else $error("symbol loop issued in its second cycle");
      end
    end
  end

endmodule
