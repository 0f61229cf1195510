// Pipeline register for a bus crossing the band
module dcmp_band_stage #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic             valid [STAGES];
  logic [WIDTH-1:0] data [STAGES];

  // Data is qualified by the valid bit, so only the valid bit is reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      valid[0] <= valid_in;
      for (int i = 1; i < STAGES; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      data[i] <= data[i-1];
    end
  end

  assign valid_out = valid[STAGES-1];
  assign data_out = data[STAGES-1];

endmodule
