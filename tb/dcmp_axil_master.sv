// AXI4-Lite master and protocol monitor for the engine testbench
module dcmp_axil_master (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  longint      cycle,
  input  logic        monitor_on,

  output logic [7:0]  awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_ABORTED = 1;
  localparam int STATUS_TIMEOUT = 2;

  localparam int RESPONSE_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 10;

  real drive_ns;
  int errors;
  int response_delay;
  bit random_mode;
  int unsigned random_state;

  // Handshake log in clk cycles, read by the tests
  longint last_aw_clk_cycle;
  longint last_ar_clk_cycle;
  longint last_b_clk_cycle;
  longint last_r_clk_cycle;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    drive_ns = period_ns / 4.0;
    errors = 0;
    response_delay = 0;
    random_mode = 0;
    random_state = 32'h1234_5678;
    last_aw_clk_cycle = -1;
    last_ar_clk_cycle = -1;
    last_b_clk_cycle = -1;
    last_r_clk_cycle = -1;
    bus_idle();
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: AXI4-Lite: %s (cycle %0d)", message, cycle);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: AXI4-Lite: too many errors");
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void bus_idle();
    awaddr = '0;
    awprot = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arprot = '0;
    arvalid = 0;
    rready = 0;
  endfunction

  // The master shares ARESETn with the slave, so the top calls this in the
  // same step that asserts axil_rst_n.
  function automatic void bus_reset();
    bus_idle();
  endfunction

  // Drive points sit a quarter clk period after an axil_clk rising edge, and
  // samples are taken on the clk falling edge just before the next one.
  task automatic drive_point();
    @(posedge axil_clk);
    #(drive_ns);
  endtask

  task automatic sample_point();
    do begin
      @(negedge clk);
    end while (axil_clk);
  endtask

  // Write access, started at the current drive point
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output int status, output logic [1:0] response,
                       output bit accepted);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int wait_cycles;
    int hold;

    status = STATUS_TIMEOUT;
    response = 2'bxx;
    accepted = 0;
    aw_done = 0;
    w_done = 0;
    wait_cycles = 0;
    hold = 0;
    if (!axil_rst_n) begin
      status = STATUS_ABORTED;
      return;
    end

    awaddr = address;
    awprot = 3'b000;
    wdata = data;
    wstrb = strobe;
    awvalid = (order != ORDER_W_FIRST);
    wvalid = (order != ORDER_AW_FIRST);
    bready = 0;

    forever begin
      sample_point();
      aw_fire = awvalid && awready && axil_rst_n;
      w_fire = wvalid && wready && axil_rst_n;
      b_fire = bvalid && bready && axil_rst_n;
      if (b_fire) begin
        response = bresp;
      end
      drive_point();

      if (aw_fire) begin
        aw_done = 1;
        awvalid = 0;
        last_aw_clk_cycle = cycle;
      end
      if (w_fire) begin
        w_done = 1;
        wvalid = 0;
      end
      if (aw_done && w_done) begin
        accepted = 1;
      end
      if (b_fire) begin
        bready = 0;
        last_b_clk_cycle = cycle;
        status = STATUS_DONE;
        return;
      end
      if (!axil_rst_n) begin
        bus_idle();
        status = STATUS_ABORTED;
        return;
      end

      // Second channel of an ordered write follows after a few cycles alone
      hold++;
      if (order == ORDER_AW_FIRST && !w_done && !wvalid && hold >= 3) begin
        wvalid = 1;
      end
      if (order == ORDER_W_FIRST && !aw_done && !awvalid && hold >= 3) begin
        awvalid = 1;
      end

      if (aw_done && w_done && !bready) begin
        if (wait_cycles >= response_delay) begin
          bready = 1;
        end
      end
      wait_cycles++;
      if (wait_cycles > RESPONSE_TIMEOUT) begin
        fail($sformatf("write to 0x%02x got no response", address));
        bus_idle();
        return;
      end
    end
  endtask

  // Read access, started at the current drive point
  task automatic read(input logic [7:0] address, output int status, output logic [31:0] data,
                      output logic [1:0] response, output bit accepted);
    bit ar_fire;
    bit r_fire;
    int wait_cycles;

    status = STATUS_TIMEOUT;
    data = 'x;
    response = 2'bxx;
    accepted = 0;
    wait_cycles = 0;
    if (!axil_rst_n) begin
      status = STATUS_ABORTED;
      return;
    end

    araddr = address;
    arprot = 3'b000;
    arvalid = 1;
    rready = 0;

    forever begin
      sample_point();
      ar_fire = arvalid && arready && axil_rst_n;
      r_fire = rvalid && rready && axil_rst_n;
      if (r_fire) begin
        data = rdata;
        response = rresp;
      end
      drive_point();

      if (ar_fire) begin
        accepted = 1;
        arvalid = 0;
        last_ar_clk_cycle = cycle;
      end
      if (r_fire) begin
        rready = 0;
        last_r_clk_cycle = cycle;
        status = STATUS_DONE;
        return;
      end
      if (!axil_rst_n) begin
        bus_idle();
        status = STATUS_ABORTED;
        return;
      end

      if (accepted && !rready) begin
        if (wait_cycles >= response_delay) begin
          rready = 1;
        end
      end
      wait_cycles++;
      if (wait_cycles > RESPONSE_TIMEOUT) begin
        fail($sformatf("read of 0x%02x got no response", address));
        bus_idle();
        return;
      end
    end
  endtask

  // Random start state
  always begin
    drive_point();
    if (random_mode) begin
      awaddr = 8'(next_random());
      awprot = 3'(next_random());
      awvalid = next_random() % 2 == 0;
      wdata = next_random();
      wstrb = 4'(next_random());
      wvalid = next_random() % 2 == 0;
      bready = next_random() % 2 == 0;
      araddr = 8'(next_random());
      arprot = 3'(next_random());
      arvalid = next_random() % 2 == 0;
      rready = next_random() % 2 == 0;
    end
  end

  // Protocol monitor
  int writes_open;
  int reads_open;
  bit b_waiting;
  bit r_waiting;
  logic [1:0] b_held;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  initial begin
    writes_open = 0;
    reads_open = 0;
    b_waiting = 0;
    r_waiting = 0;
    b_held = '0;
    r_held_resp = '0;
    r_held_data = '0;
  end

  always begin
    sample_point();
    if (!monitor_on || !axil_rst_n || random_mode) begin
      writes_open = 0;
      reads_open = 0;
      b_waiting = 0;
      r_waiting = 0;
    end else begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid})) begin
        fail("AXI4-Lite control output unknown");
      end

      // Write address and data are taken together
      if ((awvalid && awready) != (wvalid && wready)) begin
        fail("AW and W not accepted in the same cycle");
      end

      // Responses only for open accesses, held until taken
      if (b_waiting && (!bvalid || bresp !== b_held)) begin
        fail("BVALID or BRESP changed before BREADY");
      end
      if (r_waiting && (!rvalid || rresp !== r_held_resp || rdata !== r_held_data)) begin
        fail("RVALID, RRESP or RDATA changed before RREADY");
      end
      if (bvalid && writes_open == 0) begin
        fail("BVALID with no write open");
      end
      if (rvalid && reads_open == 0) begin
        fail("RVALID with no read open");
      end
      if (bvalid && $isunknown(bresp)) begin
        fail("BRESP unknown");
      end
      if (rvalid && $isunknown({rresp, rdata})) begin
        fail("RRESP or RDATA unknown");
      end

      if (bvalid && bready) begin
        writes_open--;
      end
      if (rvalid && rready) begin
        reads_open--;
      end
      if (awvalid && awready && wvalid && wready) begin
        writes_open++;
      end
      if (arvalid && arready) begin
        reads_open++;
      end
      if (writes_open + reads_open > 1) begin
        fail("slave took a second access while one is open");
      end
      b_waiting = bvalid && !bready;
      r_waiting = rvalid && !rready;
      b_held = bresp;
      r_held_resp = rresp;
      r_held_data = rdata;
    end
  end

endmodule
