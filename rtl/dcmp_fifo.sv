// FIFO with one clock gate per storage entry
module dcmp_fifo #(
  parameter int    WIDTH = 8,
  parameter int    DEPTH = 4,
  parameter string NAME = "FIFO"
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic [WIDTH-1:0]           write_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           read_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (push && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign storage[i] = entry;
  end

  assign read_data = storage[read_pointer];

  // Pointers and count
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
    assert (!(push && !pop && count == COUNT_W'(DEPTH))) else $error("%s overflow", NAME);
    assert (!(pop && count == '0)) else $error("%s underflow", NAME);
  end

endmodule
