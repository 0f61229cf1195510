// Behavioural model of the kit's latch-based integrated clock gate, which read_liberty leaves out
module scan_clock_gate_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // latch open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
