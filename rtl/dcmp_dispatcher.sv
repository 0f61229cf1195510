// Token dispatcher at the west end of the band.
// We expand one record's tokens into granule ops in three registered steps. The token stage cuts each
// token into segments that fit one 32-byte window and never cross a seed wrap, the builder merges a
// segment into the open op of its first granule and closes every granule the segment completes, and
// the issue stage sends the closed ops to the lanes in output order while their credit is open. The
// issue frontier and the record end go to round control, and each record waits for start.
module dcmp_dispatcher
  import dcmp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // tokens from the buffer
  input  logic                    item_valid,
  input  logic [TOKEN_ITEM_W-1:0] item,
  output logic                    item_take,

  // record start from round control
  input  logic                    start,

  // granule ops, lane j on op_data[j*OP_W +: OP_W]
  output logic [3:0]              op_valid,
  output logic [4*OP_W-1:0]       op_data,
  input  logic [3:0]              op_ready,

  // issue frontier and record end
  output logic                    frontier_epoch,
  output logic [OFFSET_W-1:0]     frontier,
  output logic                    end_valid,
  output logic [OFFSET_W-1:0]     end_length,
  output logic [3:0]              end_error
);

  localparam int LANES = 4;
  localparam int BODY_W = TOKEN_ITEM_W - 2;

  typedef struct packed {
    logic [GRANULE_W-1:0]   granule;
    logic [7:0]             mask;
    logic [7:0]             copy_mask;
    logic [63:0]            data;
    logic [BYTE_ADDR_W-1:0] seed_base;
    logic [2:0]             seed_len;
    logic [2:0]             phase;
  } op_t;

  typedef struct packed {
    logic [1:0]                  kind;
    logic [OFFSET_W-1:0]         position;
    logic [5:0]                  stop;
    logic [31:0]                 bytes;
    logic [2:0]                  period;
    logic [BYTE_ADDR_W-1:0]      seed;
    logic [BYTE_ADDR_W-1:0]      spacing;
    logic [LANES-1:0][2:0]       phase;
    logic [LANES-1:0]            turn;
  } segment_t;

  // Sum of two seed positions below the period, wrapped once
  function automatic logic [2:0] seed_add(input logic [2:0] left, input logic [2:0] right,
                                          input logic [2:0] period);
    logic [3:0] sum;
    sum = 4'(left) + 4'(right);
    return (sum >= 4'(period)) ? 3'(sum - 4'(period)) : 3'(sum);
  endfunction

  // Small constant taken mod a period of 1 to 7, as a table
  function automatic logic [2:0] seed_mod(input logic [5:0] value, input logic [2:0] period);
    logic [2:0] result;
    case (period)
      3'd2:    result = 3'(value % 6'd2);
      3'd3:    result = 3'(value % 6'd3);
      3'd4:    result = 3'(value % 6'd4);
      3'd5:    result = 3'(value % 6'd5);
      3'd6:    result = 3'(value % 6'd6);
      3'd7:    result = 3'(value % 6'd7);
      default: result = 3'd0;
    endcase
    return result;
  endfunction

  // Seed position of the byte that lies count bytes before the seed start, as a table
  function automatic logic [2:0] seed_back(input logic [2:0] count, input logic [2:0] period);
    logic [2:0] result;
    result = 3'd0;
    for (int d = 2; d < 8; d++) begin
      for (int c = 0; c < 8; c++) begin
        if (period == 3'(d) && count == 3'(c)) begin
          result = 3'((d - c % d) % d);
        end
      end
    end
    return result;
  endfunction

  // Handshakes between the steps
  logic issue_free;
  logic spare_valid;
  logic segment_take;
  logic build;

  // Token stage
  logic                   running;
  logic                   token_valid;
  logic [1:0]             token_kind;
  logic [BODY_W-1:0]      token_body;
  logic                   linear;
  logic                   prepared;
  logic                   first_segment;
  logic [OFFSET_W-6:0]    row_base;
  logic                   row_carry;
  logic [4:0]             column;
  logic [OFFSET_W-1:0]    position;
  logic [9:0]             copy_extent;
  logic [5:0]             seed_low;
  logic [OFFSET_W-7:0]    seed_high;
  logic                   seed_carry;
  logic                   seed_near;
  logic [OFFSET_W-1:0]    reach;
  logic [2:0]             phase;
  logic [BYTE_ADDR_W-1:0] pattern_base;

  logic [OFFSET_W-1:0] distance;
  logic [6:0]          seed_start;
  logic [6:0]          seed_again;
  logic [2:0]          start_byte;
  logic                copy_fits;
  logic                seed_short;
  logic                copy_last;
  logic [5:0]          window_end;
  logic [4:0]          column_next;
  logic                last_segment;
  logic                prepare;
  logic                token_advance;
  logic                token_load;
  logic [2:0]          lane_sum;

  assign distance = token_body[TOKEN_DISTANCE_LSB +: OFFSET_W];
  assign position = {row_base + (OFFSET_W-5)'(row_carry), column};
  assign start_byte = column[2:0];

  // A match spends its first cycle turning length and distance into extents from the current granule
  // start, so every window test is a compare of flops against 32 and no adder sits in the loop.
  assign copy_fits = (copy_extent <= 10'd32);
  assign seed_short = linear && seed_near && (seed_low <= 6'd32);
  assign copy_last = copy_fits && (!seed_short || copy_extent[5:0] <= seed_low);

  // Segment end and next column
  always_comb begin
    case (token_kind)
      TOKEN_LITERAL: begin
        window_end = 6'(start_byte) + 6'(token_body[TOKEN_COUNT_LSB +: 3]);
      end
      TOKEN_MATCH: begin
        if (copy_last) begin
          window_end = copy_extent[5:0];
        end else if (seed_short) begin
          window_end = seed_low;
        end else begin
          window_end = 6'd32;
        end
      end
      default: begin
        window_end = 6'(start_byte);
      end
    endcase
    lane_sum = 3'(column[4:3]) + window_end[5:3];
    column_next = {lane_sum[1:0], window_end[2:0]};
  end

  // Handshakes
  assign last_segment = (token_kind != TOKEN_MATCH) || copy_last;
  assign prepare = token_valid && (token_kind == TOKEN_MATCH) && !prepared;
  assign token_advance = token_valid && !spare_valid && (prepared || token_kind != TOKEN_MATCH);
  assign token_load = running && item_valid && (!token_valid || (token_advance && last_segment && !token_kind[1]));
  assign item_take = token_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (token_advance && token_kind[1]) begin
        running <= 1'b0;
      end
      if (token_load) begin
        token_valid <= 1'b1;
      end else if (token_advance && last_segment) begin
        token_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(start && (running || token_valid))) else $error("start while a record is dispatched");
  end

  always_ff @(posedge clk) begin
    if (token_load) begin
      token_kind <= item[BODY_W +: 2];
      token_body <= item[BODY_W-1:0];
      linear <= (item[TOKEN_DISTANCE_LSB + 3 +: OFFSET_W - 3] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared <= 1'b0;
      first_segment <= 1'b0;
    end else if (token_load) begin
      prepared <= 1'b0;
      first_segment <= 1'b1;
    end else begin
      if (prepare) begin
        prepared <= 1'b1;
      end
      if (token_advance) begin
        first_segment <= 1'b0;
      end
    end
  end

  // The position's row moves by one at most, and we apply that step a cycle late from its own flop.
  // An increment with the late carry in would ripple through the row inside the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_base <= '0;
      row_carry <= 1'b0;
      column <= '0;
    end else if (start) begin
      row_base <= '0;
      row_carry <= 1'b0;
      column <= '0;
    end else begin
      row_base <= position[OFFSET_W-1:5];
      row_carry <= token_advance && lane_sum[2];
      if (token_advance) begin
        column <= column_next;
      end
    end
  end

  // Match state. Reach is the distance back to the source, and it grows by the distance each time
  // a long copy wraps to the start of its seed. Phase is the seed position of the granule start.
  // The seed extent is held as its low six bits and a count of 64-byte steps, which is the upper
  // distance plus a pending carry. Loading a seed then takes only a 6-bit add, and a flag for a zero
  // count is kept beside it to keep the count's decrement out of the window test.
  assign seed_start = 7'(distance[5:0]) + 7'(start_byte);
  assign seed_again = 7'(distance[5:0]) + 7'(seed_low[2:0]);

  always_ff @(posedge clk) begin
    if (prepare) begin
      copy_extent <= 10'(start_byte) + 10'(token_body[TOKEN_LENGTH_LSB +: 9]);
      seed_low <= seed_start[5:0];
      seed_high <= distance[OFFSET_W-1:6];
      seed_carry <= seed_start[6];
      seed_near <= (distance[OFFSET_W-1:6] == '0) && !seed_start[6];
      reach <= distance;
      phase <= seed_back(start_byte, distance[2:0]);
    end else if (token_advance) begin
      if (seed_short) begin
        copy_extent <= copy_extent - {4'd0, seed_low[5:3], 3'd0};
        seed_low <= seed_again[5:0];
        seed_high <= distance[OFFSET_W-1:6];
        seed_carry <= seed_again[6];
        seed_near <= (distance[OFFSET_W-1:6] == '0) && !seed_again[6];
        reach <= reach + distance;
      end else begin
        copy_extent <= copy_extent - 10'd32;
        seed_low[5] <= !seed_low[5];
        if (!seed_low[5]) begin
          if (seed_carry) begin
            seed_carry <= 1'b0;
            seed_near <= (seed_high == '0);
          end else begin
            seed_high <= seed_high - 1'b1;
            seed_near <= (seed_high == (OFFSET_W-6)'(1));
          end
        end
      end
      phase <= seed_add(phase, seed_mod(6'd32, distance[2:0]), distance[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (token_advance && first_segment) begin
      pattern_base <= position[BYTE_ADDR_W-1:0] - distance[BYTE_ADDR_W-1:0];
    end
  end

  // Segment cut from the token stage
  segment_t incoming;

  always_comb begin
    incoming.kind = token_kind;
    incoming.position = position;
    incoming.turn = LANES'(1) << column[4:3];
    incoming.stop = window_end;
    incoming.bytes = token_body[31:0];
    incoming.period = linear ? 3'd0 : distance[2:0];
    incoming.seed = (linear || first_segment) ? position[BYTE_ADDR_W-1:0] - reach[BYTE_ADDR_W-1:0] : pattern_base;
    incoming.spacing = {position[BYTE_ADDR_W-1:3], 3'd0} - reach[BYTE_ADDR_W-1:0];
    incoming.phase[0] = (linear || first_segment) ? 3'd0 : phase;
    incoming.phase[1] = linear ? 3'd0 : seed_add(phase, seed_mod(6'd8, distance[2:0]), distance[2:0]);
    incoming.phase[2] = linear ? 3'd0 : seed_add(phase, seed_mod(6'd16, distance[2:0]), distance[2:0]);
    incoming.phase[3] = linear ? 3'd0 : seed_add(phase, seed_mod(6'd24, distance[2:0]), distance[2:0]);
  end

  // Segment register and its spare
  logic     segment_valid;
  segment_t segment;
  segment_t spare;
  logic     segment_load;

  // The spare loads whenever it is empty and becomes valid only while the head is held. Its enable
  // is then a flop, and the issue stage's late handshake reaches only the head's load.
  assign segment_load = !segment_valid || segment_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (segment_load) begin
        segment_valid <= spare_valid || token_advance;
      end
      spare_valid <= !segment_load && (spare_valid || token_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_load) begin
      segment <= spare_valid ? spare : incoming;
    end
  end

  logic [1:0]             segment_kind;
  logic [OFFSET_W-1:0]    segment_position;
  logic [5:0]             segment_end;
  logic [31:0]            segment_bytes;
  logic [2:0]             segment_period;
  logic [BYTE_ADDR_W-1:0] segment_seed;
  logic [BYTE_ADDR_W-1:0] segment_spacing;
  logic [LANES-1:0][2:0]  segment_phase;
  logic [LANES-1:0]       segment_turn;

  assign segment_kind = segment.kind;
  assign segment_position = segment.position;
  assign segment_end = segment.stop;
  assign segment_bytes = segment.bytes;
  assign segment_period = segment.period;
  assign segment_seed = segment.seed;
  assign segment_spacing = segment.spacing;
  assign segment_phase = segment.phase;
  assign segment_turn = segment.turn;

  // Builder, the segment's share of each granule in its window
  logic                   segment_match;
  logic                   segment_finish;
  logic [2:0]             segment_start;
  logic [2:0]             closed_count;
  logic [127:0]           literal_bytes;
  op_t                    fresh [LANES];

  assign segment_match = (segment_kind == TOKEN_MATCH);
  assign segment_finish = segment_kind[1];
  assign segment_start = segment_position[2:0];
  assign closed_count = segment_end[5:3];
  assign literal_bytes = {96'd0, segment_bytes} << {segment_start, 3'd0};

  // We build each share in local temporaries and store it whole, because Icarus cannot select a field
  // of an unpacked array element or a variable bit of a struct field.
  always_comb begin
    op_t share;
    logic [7:0] mask;
    logic [63:0] data;
    for (int k = 0; k < LANES; k++) begin
      share.granule = segment_position[BYTE_ADDR_W-1:3] + GRANULE_W'(k);
      for (int p = 0; p < 8; p++) begin
        mask[p] = (6'(8 * k + p) >= 6'(segment_start)) && (6'(8 * k + p) < segment_end) && !segment_finish;
      end
      share.mask = mask;
      share.copy_mask = segment_match ? mask : 8'd0;
      data = '0;
      for (int p = 0; p < 8; p++) begin
        if (k < 2 && !segment_match && mask[p]) begin
          data[8*p +: 8] = literal_bytes[64*k + 8*p +: 8];
        end
      end
      share.data = data;
      if (!segment_match) begin
        share.seed_base = '0;
      end else if (segment_period != 3'd0 || k == 0) begin
        share.seed_base = segment_seed;
      end else begin
        share.seed_base = {segment_spacing[BYTE_ADDR_W-1:3] + GRANULE_W'(k), segment_spacing[2:0]};
      end
      share.seed_len = segment_match ? segment_period : 3'd0;
      share.phase = segment_match ? segment_phase[k] : 3'd0;
      fresh[k] = share;
    end
  end

  // Open op of the granule that holds the next byte
  logic                open_valid;
  logic                open_copy;
  op_t                 open_op;
  op_t                 merged;
  logic                close_first;
  logic [OFFSET_W-1:0] next_low;

  always_comb begin
    merged = fresh[0];
    if (open_valid) begin
      merged.mask = open_op.mask | merged.mask;
      merged.copy_mask = open_op.copy_mask | merged.copy_mask;
      merged.data = open_op.data | merged.data;
      if (!segment_match) begin
        merged.seed_base = open_op.seed_base;
        merged.seed_len = open_op.seed_len;
        merged.phase = open_op.phase;
      end
    end
  end

  // A second copy segment in an open granule sends that op alone first, so no lane gets two ops in a cycle
  assign close_first = segment_match && open_valid && open_copy;
  assign build = segment_valid && issue_free;
  assign segment_take = build && !close_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (start) begin
      open_valid <= 1'b0;
    end else if (build) begin
      open_valid <= !close_first && !segment_finish && (segment_end[2:0] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (build) begin
      if (closed_count == 3'd0) begin
        open_op <= merged;
        open_copy <= segment_match || (open_valid && open_copy);
      end else begin
        open_op <= fresh[closed_count[1:0]];
        open_copy <= segment_match;
      end
    end
  end

  // Lowest byte not yet handed to the issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_low <= '0;
    end else if (start) begin
      next_low <= '0;
    end else if (build) begin
      if (close_first || segment_finish) begin
        next_low <= segment_position;
      end else if (closed_count != 3'd0) begin
        next_low <= {segment_position[OFFSET_W-1:3] + (OFFSET_W-3)'(closed_count), 3'd0};
      end else if (!open_valid) begin
        next_low <= segment_position;
      end
    end
  end

  // Closed ops in window order
  logic [LANES-1:0] closed;
  op_t              closing [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      closing[k] = fresh[k];
    end
    if (close_first || segment_finish) begin
      closed = {3'd0, open_valid};
      closing[0] = open_op;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        closed[k] = (3'(k) < closed_count);
      end
      closing[0] = merged;
    end
  end

  // Closed ops turned to their lanes. The segment carries the turn one-hot, so the wide select does
  // not load the position flops.
  logic [LANES-1:0] turned_closed;
  op_t              turned [LANES];

  always_comb begin
    turned_closed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      turned[lane] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (segment_turn[(lane - k + LANES) % LANES]) begin
          turned_closed[lane] = turned_closed[lane] | closed[k];
          turned[lane] = turned[lane] | closing[k];
        end
      end
    end
  end

  // Record end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= segment_take && segment_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_take && segment_finish) begin
      end_length <= segment_position;
      end_error <= (segment_kind == TOKEN_ERROR) ? segment_bytes[3:0] : ERR_NONE;
    end
  end

  // Issue stage, ops held by lane with the lane of the first one in output order
  logic [LANES-1:0]    pending;
  logic [1:0]          first_lane;
  logic [OFFSET_W-1:0] pending_low;
  op_t                 waiting [LANES];
  logic [LANES-1:0]    ready;
  logic [LANES-1:0]    send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= op_ready;
    end
  end

  // Ops leave in output order, so a lane without credit holds back every later op
  always_comb begin
    logic clear;
    logic [1:0] lane;
    clear = 1'b1;
    send = '0;
    for (int k = 0; k < LANES; k++) begin
      lane = first_lane + 2'(k);
      send[lane] = clear && pending[lane] && ready[lane];
      clear = clear && (!pending[lane] || ready[lane]);
    end
  end

  assign issue_free = ((pending & ~ready) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (build) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pending[lane] <= turned_closed[lane];
      end
    end else begin
      pending <= pending & ~send;
    end
  end

  always_ff @(posedge clk) begin
    if (build) begin
      first_lane <= segment_position[4:3];
      pending_low <= next_low;
      for (int lane = 0; lane < LANES; lane++) begin
        waiting[lane] <= turned[lane];
      end
    end
  end

  // Op registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      op_data[lane*OP_W +: OP_W] <= waiting[lane];
    end
  end

  // Issue frontier, which never passes an op still waiting or leaving in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frontier_epoch <= 1'b0;
      frontier <= '0;
    end else if (start) begin
      frontier_epoch <= !frontier_epoch;
      frontier <= '0;
    end else begin
      frontier <= (pending != '0) ? pending_low : next_low;
    end
  end

endmodule
