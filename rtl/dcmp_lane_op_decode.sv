// Granule op decode: lowest byte, seed offsets read from the banks and the source of each copy byte
module dcmp_lane_op_decode
  import dcmp_pkg::*;
(
  input  logic [GRANULE_W-1:0]   granule,
  input  logic [7:0]             mask,
  input  logic [7:0]             copy_mask,
  input  logic [BYTE_ADDR_W-1:0] seed_base,
  input  logic [2:0]             seed_len,
  input  logic [2:0]             phase,

  output logic [2:0]           low_position,
  output logic [OP_LOW_W-1:0]  op_low,
  output logic [7:0]           offset_read,
  output logic                 reads_below,
  output logic                 reads_above,

  output logic [7:0]           byte_copy,
  output logic [7:0]           byte_read,
  output logic [7:0]           byte_above,
  output logic [23:0]          byte_source
);

  function automatic logic [2:0] first_set(logic [7:0] bits);
    first_set = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (bits[p]) begin
        first_set = 3'(p);
      end
    end
  endfunction

  // Divisors are constants in each branch so that every position is a small table
  function automatic logic [2:0] modulo(logic [3:0] value, logic [2:0] divisor);
    case (divisor)
      3'd2: modulo = 3'(value % 4'd2);
      3'd3: modulo = 3'(value % 4'd3);
      3'd4: modulo = 3'(value % 4'd4);
      3'd5: modulo = 3'(value % 4'd5);
      3'd6: modulo = 3'(value % 4'd6);
      3'd7: modulo = 3'(value % 4'd7);
      default: modulo = 3'd0;
    endcase
  endfunction

  // (phase - first) mod divisor, with a multiple of the divisor of at least 7 added to keep it positive
  function automatic logic [2:0] rotation_of(logic [2:0] phase, logic [2:0] first, logic [2:0] divisor);
    case (divisor)
      3'd2: rotation_of = 3'((5'(phase) + 5'd8 - 5'(first)) % 5'd2);
      3'd3: rotation_of = 3'((5'(phase) + 5'd9 - 5'(first)) % 5'd3);
      3'd4: rotation_of = 3'((5'(phase) + 5'd8 - 5'(first)) % 5'd4);
      3'd5: rotation_of = 3'((5'(phase) + 5'd10 - 5'(first)) % 5'd5);
      3'd6: rotation_of = 3'((5'(phase) + 5'd12 - 5'(first)) % 5'd6);
      3'd7: rotation_of = 3'((5'(phase) + 5'd7 - 5'(first)) % 5'd7);
      default: rotation_of = 3'd0;
    endcase
  endfunction

  // lowest byte
  assign low_position = first_set(mask);
  assign op_low = {granule, low_position};

  // Source bytes below op_low come from the banks and the rest are the op's own literals. Seed offsets
  // below read_limit are the ones that lie below op_low.
  logic [2:0]          copy_first;
  logic [OFFSET_W-1:0] distance_to_low;
  logic [3:0]          read_limit;

  assign copy_first = first_set(copy_mask);
  assign distance_to_low = {1'b0, op_low} - {1'b0, seed_base};

  always_comb begin
    if (distance_to_low[OFFSET_W-1]) begin
      read_limit = 4'd0;
    end else if (distance_to_low[OFFSET_W-2:3] != '0) begin
      read_limit = 4'd8;
    end else begin
      read_limit = {1'b0, distance_to_low[2:0]};
    end
  end

  // per-byte sources
  logic [2:0] offset [8];
  logic [3:0] source_sum [8];
  logic [7:0] read_below;
  logic [7:0] read_above;

  // A pattern byte's offset is (phase + p - copy_first) mod seed_len. The part that does not depend on p is
  // found once per op, which leaves each byte a table of the rotation and the seed length.
  logic [2:0] rotation;

  assign rotation = rotation_of(phase, copy_first, seed_len);

  always_comb begin
    offset_read = '0;
    for (int p = 0; p < 8; p++) begin
      if (seed_len == 3'd0) begin
        offset[p] = 3'(p) - copy_first;
      end else begin
        offset[p] = modulo({1'b0, rotation} + 4'(p), seed_len);
      end
      source_sum[p] = {1'b0, seed_base[2:0]} + {1'b0, offset[p]};

      byte_copy[p] = copy_mask[p];
      byte_read[p] = copy_mask[p] && {1'b0, offset[p]} < read_limit;
      byte_source[3*p +: 3] = source_sum[p][2:0];
      read_below[p] = byte_read[p] && !source_sum[p][3];
      read_above[p] = byte_read[p] && source_sum[p][3];
      if (byte_read[p]) begin
        offset_read[offset[p]] = 1'b1;
      end
    end
  end

  assign reads_below = |read_below;
  assign reads_above = |read_above;

  for (genvar p = 0; p < 8; p++) begin : g_above
    assign byte_above[p] = source_sum[p][3];
  end

endmodule
