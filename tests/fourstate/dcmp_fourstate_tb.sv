// Four-state check that no control output is unknown after reset
module dcmp_fourstate_tb #(
  parameter bit ENGINE = 1'b1
);

  timeunit 1ns;
  timeprecision 100fs;

  import dcmp_pkg::*;

  localparam real CLK_HALF_PERIOD = 0.5555;
  localparam int CORE_RESET_MIN = 16;
  localparam int AXIL_RESET_MIN = 16;
  localparam int CHECK_CYCLES = 300;

  localparam int OUTPUTS = ENGINE ? 10 : 3;
  localparam int PHASES = ENGINE ? 3 : 2;
  localparam int POWER_UP = 0;
  localparam int CORE_ALONE = 1;
  localparam int AXIL_ALONE = 2;

  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;

  logic [OUTPUTS-1:0] unknown;
  string              output_name [OUTPUTS];
  string              phase_name [PHASES];

  // clocks
  // axil_clk is toggled by a blocking assignment in the same step as the rising edge of clk, so both
  // domains sample the values from before the edge.
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(CLK_HALF_PERIOD);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(CLK_HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // design under test, every input idle
  // Ready inputs are held low, so each valid output must be cleared by its own reset and not by a
  // handshake.
  generate
    if (ENGINE) begin : g_engine
      logic         s_axis_tready;
      logic [255:0] m_axis_tdata;
      logic [31:0]  m_axis_tkeep;
      logic         m_axis_tlast;
      logic         m_axis_tvalid;
      logic         s_axil_awready;
      logic         s_axil_wready;
      logic [1:0]   s_axil_bresp;
      logic         s_axil_bvalid;
      logic         s_axil_arready;
      logic [31:0]  s_axil_rdata;
      logic [1:0]   s_axil_rresp;
      logic         s_axil_rvalid;
      logic         irq;
      logic [ENGINE_CHAINS-1:0] scan_out;

      dcmp_engine dut (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .s_axis_tdata   (64'd0),
        .s_axis_tkeep   (8'd0),
        .s_axis_tlast   (1'b0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b0),
        .s_axil_awaddr  (8'd0),
        .s_axil_awprot  (3'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (8'd0),
        .s_axil_arprot  (3'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .irq            (irq),
        .scan_en        (1'b0),
        .scan_in        ('0),
        .scan_out       (scan_out)
      );

      assign unknown[0] = $isunknown(s_axis_tready);
      assign unknown[1] = $isunknown(m_axis_tvalid);
      assign unknown[2] = $isunknown(m_axis_tlast);
      assign unknown[3] = $isunknown(m_axis_tkeep);
      assign unknown[4] = $isunknown(s_axil_awready);
      assign unknown[5] = $isunknown(s_axil_wready);
      assign unknown[6] = $isunknown(s_axil_bvalid);
      assign unknown[7] = $isunknown(s_axil_arready);
      assign unknown[8] = $isunknown(s_axil_rvalid);
      assign unknown[9] = $isunknown(irq);

      initial begin
        output_name = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                        "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                        "s_axil_rvalid", "irq"};
        phase_name = '{"power_up", "core_alone", "axil_alone"};
      end
    end else begin : g_decoder
      logic                        in_ready;
      logic                        token_valid;
      logic [TOKEN_W-1:0]          token_data;
      logic                        busy;
      logic [PARTITION_CHAINS-1:0] scan_out;

      dcmp_decoder dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .scan_in     ('0),
        .scan_out    (scan_out),
        .in_valid    (1'b0),
        .in_data     (64'd0),
        .in_keep     (8'd0),
        .in_last     (1'b0),
        .in_ready    (in_ready),
        .token_valid (token_valid),
        .token_data  (token_data),
        .token_ready (1'b0),
        .busy        (busy)
      );

      assign unknown[0] = $isunknown(in_ready);
      assign unknown[1] = $isunknown(token_valid);
      assign unknown[2] = $isunknown(busy);

      initial begin
        output_name = '{"in_ready", "token_valid", "busy"};
        phase_name = '{"power_up", "core_alone"};
      end
    end
  endgenerate

  // checker
  logic checking;
  int   phase;
  int   window_cycle;
  int   checked [PHASES];
  int   unknown_cycles [PHASES][OUTPUTS];
  int   first_unknown [PHASES][OUTPUTS];

  initial begin
    checking = 1'b0;
    phase = POWER_UP;
    for (int p = 0; p < PHASES; p++) begin
      checked[p] = 0;
      for (int i = 0; i < OUTPUTS; i++) begin
        unknown_cycles[p][i] = 0;
        first_unknown[p][i] = -1;
      end
    end
  end

  // Sample on the falling edge, half a cycle away from every flop update in either domain
  always @(negedge clk) begin
    if (checking) begin
      checked[phase] <= checked[phase] + 1;
      window_cycle <= window_cycle + 1;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          unknown_cycles[phase][i] <= unknown_cycles[phase][i] + 1;
          if (first_unknown[phase][i] < 0) begin
            first_unknown[phase][i] <= window_cycle;
          end
        end
      end
    end
  end

  // resets
  // A reset is asserted just after a falling edge of clk and released just after the falling edge that
  // follows its last sampling edge, so exactly the minimum number of its own clock edges see it low.
  task automatic hold_core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_axil_reset();
    axil_rst_n = 1'b0;
    repeat (AXIL_RESET_MIN) @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
  endtask

  task automatic open_window(input int next_phase);
    @(posedge clk);
    phase = next_phase;
    window_cycle = 0;
    checking = 1'b1;
    $display("checking %s from %0t", phase_name[phase], $realtime);
  endtask

  // sequence
  int passed;
  int failed;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;

    // both resets from power-up, checked once both have ended
    fork
      hold_core_reset();
      if (ENGINE) begin
        hold_axil_reset();
      end
    join
    open_window(POWER_UP);
    repeat (CHECK_CYCLES) @(posedge clk);

    // core reset alone, checked from its assertion
    @(negedge clk);
    open_window(CORE_ALONE);
    @(negedge clk);
    hold_core_reset();
    repeat (CHECK_CYCLES) @(posedge clk);

    // AXI4-Lite reset alone
    if (ENGINE) begin
      @(negedge clk);
      open_window(AXIL_ALONE);
      @(negedge clk);
      hold_axil_reset();
      repeat (CHECK_CYCLES) @(posedge clk);
    end

    checking = 1'b0;
    @(negedge clk);

    // results
    passed = 0;
    failed = 0;
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (checked[p] > 0 && unknown_cycles[p][i] == 0) begin
          passed++;
          $display("PASS %s %s known in all %0d cycles", phase_name[p], output_name[i], checked[p]);
        end else begin
          failed++;
          $display("FAIL %s %s unknown in %0d of %0d cycles, first at cycle %0d of the window",
                   phase_name[p], output_name[i], unknown_cycles[p][i], checked[p], first_unknown[p][i]);
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
