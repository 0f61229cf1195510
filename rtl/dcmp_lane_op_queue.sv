// Lane op queue: the oldest entry in a head register, the others in a clock-gated ring
module dcmp_lane_op_queue
  import dcmp_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int WIDTH = ENTRY_W,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,

  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count,
  output logic               full
);

  localparam int RING = DEPTH - 1;
  localparam int POINTER_W = $clog2(RING);
  localparam int RING_COUNT_W = $clog2(RING + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(RING - 1);

  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [RING_COUNT_W-1:0] ring_count;
  logic [WIDTH-1:0]        ring [RING];
  logic [RING-1:0]         ring_clk;
  logic                    head_clk;

  logic ring_empty;
  logic head_from_ring;
  logic head_from_push;
  logic ring_push;

  assign ring_empty = ring_count == '0;
  assign full = count == COUNT_W'(DEPTH);

  // An empty queue takes the push straight into its head. A push in the cycle that pops the last head goes
  // into the ring and reaches the head one cycle later, which keeps pop off the ring's write enables.
  assign head_from_ring = (!head_valid || pop) && !ring_empty;
  assign head_from_push = push && count == '0;
  assign ring_push = push && count != '0;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count <= '0;
      ring_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head_valid <= head_from_ring || head_from_push || (head_valid && !pop);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      ring_count <= ring_count + RING_COUNT_W'(ring_push) - RING_COUNT_W'(head_from_ring);
      if (ring_push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (head_from_ring) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // head register
  dcmp_clock_gate u_head_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (head_from_ring || head_from_push),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_ring ? ring[read_pointer] : push_data;
  end

  // ring storage
  for (genvar i = 0; i < RING; i++) begin : g_entry
    dcmp_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (ring_push && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge ring_clk[i]) begin
      stored <= push_data;
    end

    assign ring[i] = stored;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full)) else $error("lane op queue overflow");
      assert (!(pop && !head_valid)) else $error("lane op queue popped while its head is empty");
      assert (!(ring_push && ring_count == RING_COUNT_W'(RING))) else $error("lane op queue ring overflow");
    end
  end

endmodule
