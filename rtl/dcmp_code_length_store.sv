// Code lengths of one dynamic block, kept as a shift register that is written and read in symbol order
module dcmp_code_length_store
  import dcmp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       shift,
  input  logic [3:0] shift_in,
  output logic [3:0] head
);

  logic       gated_clk;
  logic [CODE_LENGTHS_MAX-1:0][3:0] entry;

  dcmp_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    entry <= {shift_in, entry[CODE_LENGTHS_MAX-1:1]};
  end

  assign head = entry[0];

endmodule
