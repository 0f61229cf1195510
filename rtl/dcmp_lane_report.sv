// Lowest op_low of the ops the lane holds, registered onto low_valid and low_byte
module dcmp_lane_report
  import dcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                input_valid,
  input  logic [OP_LOW_W-1:0] input_low,
  input  logic                decode_valid,
  input  logic [OP_LOW_W-1:0] decode_low,
  input  logic                fifo_valid,
  input  logic [OP_LOW_W-1:0] fifo_low,
  input  logic                retry_valid,
  input  logic [OP_LOW_W-1:0] retry_low,
  input  logic                engine_valid,
  input  logic [OP_LOW_W-1:0] engine_low,
  input  logic [1:0]          writer_valid,
  input  logic [OP_LOW_W-1:0] writer_low0,
  input  logic [OP_LOW_W-1:0] writer_low1,

  output logic                empty,
  output logic                low_valid,
  output logic [OFFSET_W-1:0] low_byte
);

  function automatic logic [OFFSET_W-1:0] least(logic [OFFSET_W-1:0] a, logic [OFFSET_W-1:0] b);
    least = a < b ? a : b;
  endfunction

  function automatic logic [OFFSET_W-1:0] candidate(logic valid, logic [OP_LOW_W-1:0] value);
    candidate = valid ? {1'b0, value} : LOW_NONE;
  endfunction

  // Deferred entries are older than every FIFO entry, and the FIFO head is older than the decode and input
  // registers, so only the oldest of these is compared. An op pushed into the FIFO ring in the cycle that pops
  // the last head is missed for one cycle, which is safe because the popped op is older and still held.
  logic                queued_valid;
  logic [OP_LOW_W-1:0] queued_low;
  logic [OFFSET_W-1:0] least_queued;
  logic [OFFSET_W-1:0] least_written;
  logic [OFFSET_W-1:0] least_held;

  always_comb begin
    if (retry_valid) begin
      queued_low = retry_low;
    end else if (fifo_valid) begin
      queued_low = fifo_low;
    end else if (decode_valid) begin
      queued_low = decode_low;
    end else begin
      queued_low = input_low;
    end
  end

  assign queued_valid = retry_valid || fifo_valid || decode_valid || input_valid;
  assign least_queued = least(candidate(queued_valid, queued_low), candidate(engine_valid, engine_low));
  assign least_written = least(candidate(writer_valid[0], writer_low0), candidate(writer_valid[1], writer_low1));
  assign least_held = least(least_queued, least_written);
  assign empty = !queued_valid && !engine_valid && writer_valid == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_byte <= LOW_NONE;
    end else begin
      low_valid <= !empty;
      low_byte <= least_held;
    end
  end

endmodule
