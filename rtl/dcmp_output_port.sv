// Decompressed stream port registers
module dcmp_output_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [5:0]   head_count,
  input  logic         head_last,
  output logic         head_pop,
  output logic         last_sent,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // The raw tready gates the output register's clock, because a registered copy would leave a
  // beat behind whenever the receiver stalls for a single cycle. The gate saves a hold mux on
  // each of the 290 flops.
  logic load;
  logic load_clk;

  assign load = !m_axis_tvalid || m_axis_tready;
  assign head_pop = load && head_valid;

  dcmp_clock_gate u_load_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  logic [31:0] keep;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      keep[b] = 6'(b) < head_count;
    end
  end

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tkeep <= '0;
    end else begin
      m_axis_tvalid <= head_valid;
      m_axis_tlast <= head_valid && head_last;
      m_axis_tkeep <= head_valid ? keep : 32'd0;
    end
  end

  always_ff @(posedge load_clk) begin
    m_axis_tdata <= head_data;
  end

  // Port flop of tready, and the end of each packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sent <= 1'b0;
    end else begin
      last_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
