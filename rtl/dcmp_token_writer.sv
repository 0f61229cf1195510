// Token writer: literal packing, output-offset prefix sum and the record's closing token
//
// Items from the symbol decoder wait in a four-entry FIFO. Literal bytes collect in a pending token that is
// written when it holds four bytes or when a match, end or error follows, and every token carries the running
// output offset of its first byte. A distance beyond the offset (error 5) or output past 32,768 bytes
// (error 6) closes the record here; we then tell the decoder to drop the record and discard its items still
// on the way, which carry the same record tag.
module dcmp_token_writer
  import dcmp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    item_valid,
  input  logic [ITEM_W-1:0]       item,
  output logic                    room,
  output logic                    abort,
  output logic [RECORD_TAG_W-1:0] abort_tag,

  input  logic                    store_ready,
  output logic                    token_write,
  output logic [TOKEN_W-1:0]      token_data,
  output logic                    token_closes
);

  typedef enum logic [1:0] {
    RUN,
    FLUSH,
    CLOSE
  } state_t;

  localparam int DEPTH = 4;

  // item FIFO
  logic [ITEM_W-1:0]       fifo [DEPTH];
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic                    head_valid;
  logic [ITEM_W-1:0]       head;
  logic                    pop;

  // head fields
  logic [RECORD_TAG_W-1:0] head_tag;
  logic [1:0]              head_kind;
  logic [2:0]              head_count;
  logic [31:0]             head_payload;
  logic [8:0]              head_length;
  logic [15:0]             head_distance;

  // record state
  state_t                  state;
  logic [15:0]             offset;
  logic [23:0]             pending_bytes;
  logic [1:0]              pending_count;
  logic [1:0]              close_kind;
  logic [3:0]              close_status;
  logic                    close_abort;
  logic [RECORD_TAG_W-1:0] close_tag;
  logic                    drop_active;
  logic [RECORD_TAG_W-1:0] drop_tag;
  logic                    dropping;

  // literal merge
  logic [16:0]             space;
  logic [2:0]              take;
  logic [31:0]             take_bytes;
  logic [55:0]             merged;
  logic [2:0]              merged_count;
  logic [15:0]             pending_offset;
  logic                    distance_error;
  logic                    size_error;

  // FIFO
  assign head = fifo[read_pointer];
  assign head_valid = count != 3'd0;
  assign room = count <= 3'd1;

  always_ff @(posedge clk) begin
    if (item_valid) begin
      fifo[write_pointer] <= item;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (item_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, item_valid} - {2'd0, pop};
      assert (!(item_valid && !pop && (count == 3'(DEPTH))))
        else $error("token writer item FIFO overflow");
    end
  end

  assign {head_tag, head_kind, head_count, head_payload} = head;
  assign head_length = head_payload[24:16];
  assign head_distance = head_payload[15:0];
  assign dropping = drop_active && (head_tag == drop_tag);

  // literal bytes that still fit in the record
  assign space = {1'b0, RECORD_MAX_BYTES} - {1'b0, offset};
  assign take = ({14'd0, head_count} > space) ? space[2:0] : head_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      take_bytes[8*i +: 8] = (3'(i) < take) ? head_payload[8*i +: 8] : 8'd0;
    end
  end

  assign merged = {32'd0, pending_bytes} | ({24'd0, take_bytes} << {pending_count, 3'b000});
  assign merged_count = {1'b0, pending_count} + take;
  assign pending_offset = offset - {14'd0, pending_count};

  assign distance_error = head_distance > offset;
  assign size_error = ({1'b0, offset} + {8'd0, head_length}) > {1'b0, RECORD_MAX_BYTES};

  // token selection
  always_comb begin
    pop = 1'b0;
    token_write = 1'b0;
    token_closes = 1'b0;
    token_data = '0;
    case (state)
      RUN: begin
        if (head_valid) begin
          if (dropping) begin
            pop = 1'b1;
          end else begin
            case (head_kind)
              TOKEN_LITERAL: begin
                token_write = merged_count[2];
                token_data = {TOKEN_LITERAL, pending_offset, 11'd0, 3'd4, merged[31:0]};
                pop = store_ready || !merged_count[2];
              end
              TOKEN_MATCH: begin
                if (distance_error || size_error) begin
                  pop = 1'b1;
                end else if (pending_count != 2'd0) begin
                  token_write = 1'b1;
                  token_data = {TOKEN_LITERAL, pending_offset, 11'd0, 1'b0, pending_count, 8'd0, pending_bytes};
                end else begin
                  token_write = 1'b1;
                  token_data = {TOKEN_MATCH, offset, 21'd0, head_length, head_distance};
                  pop = store_ready;
                end
              end
              default: begin
                pop = 1'b1;
              end
            endcase
          end
        end
      end

      FLUSH: begin
        token_write = 1'b1;
        if (pending_count != 2'd0) begin
          token_data = {TOKEN_LITERAL, pending_offset, 11'd0, 1'b0, pending_count, 8'd0, pending_bytes};
        end else begin
          token_closes = 1'b1;
          token_data = {close_kind, offset, 42'd0, close_status};
        end
      end

      default: begin
        token_write = 1'b1;
        token_closes = 1'b1;
        token_data = {close_kind, offset, 42'd0, close_status};
      end
    endcase
    if (!store_ready) begin
      token_write = 1'b0;
    end
  end

  // record state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUN;
      offset <= 16'd0;
      pending_count <= 2'd0;
      pending_bytes <= 24'd0;
      drop_active <= 1'b0;
      abort <= 1'b0;
      close_abort <= 1'b0;
      // Reset only so that synthesis keeps bit 1, which every load sets
      close_kind <= TOKEN_LITERAL;
    end else begin
      abort <= 1'b0;

      if (head_valid && drop_active && (head_tag != drop_tag)) begin
        drop_active <= 1'b0;
      end

      case (state)
        RUN: begin
          if (head_valid && !dropping) begin
            close_tag <= head_tag;
            close_abort <= 1'b0;
            case (head_kind)
              TOKEN_LITERAL: begin
                if (pop) begin
                  offset <= offset + {13'd0, take};
                  if (merged_count[2]) begin
                    pending_bytes <= merged[55:32];
                  end else begin
                    pending_bytes <= merged[23:0];
                  end
                  pending_count <= merged_count[1:0];
                  if (take != head_count) begin
                    close_kind <= TOKEN_ERROR;
                    close_status <= ERR_OVERSIZE;
                    close_abort <= 1'b1;
                    state <= FLUSH;
                  end
                end
              end
              TOKEN_MATCH: begin
                if (distance_error) begin
                  close_kind <= TOKEN_ERROR;
                  close_status <= ERR_DISTANCE;
                  close_abort <= 1'b1;
                  state <= FLUSH;
                end else if (size_error) begin
                  close_kind <= TOKEN_ERROR;
                  close_status <= ERR_OVERSIZE;
                  close_abort <= 1'b1;
                  state <= FLUSH;
                end else if (token_write) begin
                  if (pending_count != 2'd0) begin
                    pending_count <= 2'd0;
                    pending_bytes <= 24'd0;
                  end else begin
                    offset <= offset + {7'd0, head_length};
                  end
                end
              end
              TOKEN_END: begin
                close_kind <= TOKEN_END;
                close_status <= 4'd0;
                state <= FLUSH;
              end
              default: begin
                close_kind <= TOKEN_ERROR;
                close_status <= head_payload[3:0];
                state <= FLUSH;
              end
            endcase
          end
        end

        FLUSH: begin
          if (token_write) begin
            pending_count <= 2'd0;
            pending_bytes <= 24'd0;
            state <= state_t'((pending_count != 2'd0) ? CLOSE : RUN);
          end
        end

        default: begin
          if (token_write) begin
            state <= RUN;
          end
        end
      endcase

      // record closed
      if (token_write && token_closes) begin
        offset <= 16'd0;
        if (close_abort) begin
          abort <= 1'b1;
          drop_active <= 1'b1;
          drop_tag <= close_tag;
        end
      end
    end
  end

  assign abort_tag = drop_tag;

endmodule
