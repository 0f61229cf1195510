// Serve requests waiting for their bank, oldest in entry 0, with the port register as a bypass
module dcmp_lane_serve_queue
  import dcmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // serve port register
  input  logic                     in_valid,
  input  logic [LOCAL_INDEX_W-1:0] in_index,
  input  logic [READ_TAG_W-1:0]    in_tag,

  // request offered to the banks and its grant
  output logic                     request_valid,
  output logic [LOCAL_INDEX_W-1:0] request_index,
  output logic [READ_TAG_W-1:0]    request_tag,
  input  logic                     granted,

  output logic                     empty
);

  localparam int ENTRY_BITS = LOCAL_INDEX_W + READ_TAG_W;
  localparam int COUNT_W = $clog2(SERVE_QUEUE_DEPTH + 1);

  logic [COUNT_W-1:0]    count;
  logic [ENTRY_BITS-1:0] entry [SERVE_QUEUE_DEPTH];
  logic                  storage_clk;

  logic pop;
  logic push;
  logic [COUNT_W-1:0] fill;

  assign empty = count == '0;

  // The queue head goes first because it is older. A request in the port register that is not taken in its
  // first cycle joins the queue.
  assign request_valid = !empty || in_valid;
  assign request_index = empty ? in_index : entry[0][ENTRY_BITS-1:READ_TAG_W];
  assign request_tag = empty ? in_tag : entry[0][READ_TAG_W-1:0];

  assign pop = granted && !empty;
  assign push = in_valid && !(granted && empty);
  assign fill = count - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= fill + COUNT_W'(push);
    end
  end

  // storage
  dcmp_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    for (int i = 0; i < SERVE_QUEUE_DEPTH; i++) begin
      if (push && fill == COUNT_W'(i)) begin
        entry[i] <= {in_index, in_tag};
      end else if (pop && i < SERVE_QUEUE_DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && fill == COUNT_W'(SERVE_QUEUE_DEPTH))) else $error("lane serve queue overflow");
    end
  end

endmodule
