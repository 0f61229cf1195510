// Self-checking top-level testbench of the decompression engine
module dcmp_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dcmp_pkg::*;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] REG_RECORDS = 8'h10;
  localparam logic [7:0] REG_ERROR_INFO = 8'h14;
  localparam logic [7:0] REG_BYTES_OUT = 8'h18;
  localparam logic [7:0] REG_DEFERRALS = 8'h1C;
  localparam logic [7:0] REG_LAST_LENGTH = 8'h20;
  localparam logic [7:0] REG_LAST_MAPPED = REG_LAST_LENGTH;

  localparam logic [31:0] ID_VALUE = 32'h4443_0100;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_IRQ_DONE = 32'h2;
  localparam logic [31:0] CTRL_IRQ_ERROR = 32'h4;
  localparam logic [31:0] CTRL_MASK = 32'h7;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Reset lengths and the cycles a reset may take to reach the ports
  localparam int CORE_RESET_MIN = 16;
  localparam int AXIL_RESET_MIN = 16;
  localparam int CORE_RESET_REACH = 4;
  localparam int AXIL_RESET_REACH = 4;

  // A response that leaves the slave this soon after rst_n falls may still be OKAY
  localparam int CUT_RESPONSE_WINDOW = 6;

  // Registers settle this many clk cycles after a packet ends
  localparam int SETTLE_CYCLES = 16;

  localparam int STALL_LIMIT = 30000;
  localparam int WATCHDOG_CYCLES = 1000000;
  localparam int ERROR_LIMIT = 10;
  localparam int RECORD_CAPACITY = 4096;

  // Built records with deferrals fixed by the ordering rules
  localparam int DEFERRALS_OPEN = -1;
  localparam int FORCED_DEFERRALS = 4;
  localparam int HELD_ROWS = 24;
  localparam int FAR_DISTANCE = 1021;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_ABORTED = 1;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_AXIL = 1;
  localparam int RESET_BOTH = 2;

  // Clocks
  logic clk;
  logic axil_clk;
  real period_ns;
  real drive_ns;
  longint cycle;

  initial begin
    int period_ps;
    clk = 0;
    axil_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    drive_ns = period_ns / 4.0;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1;
      axil_clk = ~axil_clk;
      #((period_ps / 2) / 1000.0);
      clk = 0;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design and its partners
  logic         rst_n;
  logic         axil_rst_n;
  logic         scan_en;
  logic [ENGINE_CHAINS-1:0] scan_in;
  logic [ENGINE_CHAINS-1:0] scan_out;
  logic         monitor_on;
  logic         random_phase;

  logic [63:0]  s_axis_tdata;
  logic [7:0]   s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [7:0]   s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  initial begin
    rst_n = 0;
    axil_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    monitor_on = 0;
    random_phase = 0;
  end

  dcmp_engine dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  dcmp_stream_source u_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  dcmp_stream_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .monitor_on (monitor_on),
    .tdata      (m_axis_tdata),
    .tkeep      (m_axis_tkeep),
    .tlast      (m_axis_tlast),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready)
  );

  dcmp_axil_master u_axil (
    .clk        (clk),
    .axil_clk   (axil_clk),
    .axil_rst_n (axil_rst_n),
    .cycle      (cycle),
    .monitor_on (monitor_on),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  // Failures
  int errors;

  initial begin
    errors = 0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic int total_errors();
    return errors + u_source.errors + u_sink.errors + u_axil.errors;
  endfunction

  // Randomness
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Step to the next drive point, a quarter period after a clock edge
  task automatic clk_step();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic clk_steps(input int count);
    repeat (count) begin
      clk_step();
    end
  endtask

  task automatic axil_step();
    @(posedge axil_clk);
    #(drive_ns);
  endtask

  task automatic axil_steps(input int count);
    repeat (count) begin
      axil_step();
    end
  endtask

  // Reset monitors
  int core_reset_age;
  int axil_reset_age;
  longint release_cycle;
  int irq_hold;

  initial begin
    irq_hold = 0;
    core_reset_age = 0;
    axil_reset_age = 0;
    release_cycle = -1;
  end

  always @(posedge clk) begin
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
  end

  always @(posedge axil_clk) begin
    axil_reset_age <= axil_rst_n ? 0 : axil_reset_age + 1;
  end

  // The design's assertions judge nothing until each reset has been held for
  // its minimum length once. Before that, a start from a random state, as in
  // gate-level simulation, holds register states that no reset has cleared.
  bit core_reset_acted;
  bit axil_reset_acted;
  bit assertions_on;

  initial begin
    core_reset_acted = 0;
    axil_reset_acted = 0;
    assertions_on = 0;
    $assertoff(0);
  end

  always @(posedge clk) begin
    if (core_reset_age >= CORE_RESET_MIN) begin
      core_reset_acted <= 1;
    end
    if (core_reset_acted && axil_reset_acted && !assertions_on) begin
      assertions_on <= 1;
      $asserton(0);
    end
  end

  always @(posedge axil_clk) begin
    if (axil_reset_age >= AXIL_RESET_MIN) begin
      axil_reset_acted <= 1;
    end
  end

  always @(negedge clk) begin
    if (!random_phase) begin
      if (core_reset_age >= CORE_RESET_REACH) begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b in core reset", s_axis_tready));
        end
        if (m_axis_tvalid !== 1'b0) begin
          fail($sformatf("m_axis_tvalid is %b in core reset", m_axis_tvalid));
        end
        if (irq !== 1'b0) begin
          fail($sformatf("irq is %b in core reset", irq));
        end
      end
      if (!axil_clk && core_reset_age >= CORE_RESET_REACH) begin
        if ((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready)) begin
          fail("AXI4-Lite address accepted in core reset");
        end
      end
      if (!axil_clk && axil_reset_age >= AXIL_RESET_REACH) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
          fail("AXI4-Lite ready or valid high in AXI4-Lite reset");
        end
      end
      if (monitor_on && rst_n) begin
        if ($isunknown({s_axis_tready, m_axis_tvalid, irq})) begin
          fail("s_axis_tready, m_axis_tvalid or irq unknown");
        end
      end
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Case files
  logic [31:0] record_lines [RECORD_CAPACITY + 1];
  int record_count;
  int record_code [RECORD_CAPACITY];
  int record_length [RECORD_CAPACITY];
  int record_input_start [RECORD_CAPACITY + 1];
  int record_output_start [RECORD_CAPACITY + 1];
  int record_deferrals [RECORD_CAPACITY];
  string case_name;

  initial begin
    record_count = 0;
    case_name = "";
  end

  // Map each record to its beats in both files and check that the files agree
  task automatic load_case(input string name);
    string directory;
    int input_beat;
    int output_beat;

    directory = {"tests/cases/", name, "/"};
    case_name = name;
    record_count = 0;
    record_lines[0] = '0;
    if (!u_source.load({directory, "input.hex"}) || !u_sink.load({directory, "expected.hex"})) begin
      fail($sformatf("case %s cannot be read", name));
      return;
    end
    $readmemh({directory, "records.hex"}, record_lines);
    record_count = int'(record_lines[0]);
    if (record_count <= 0 || record_count > RECORD_CAPACITY) begin
      fail($sformatf("case %s holds %0d records", name, record_count));
      record_count = 0;
      return;
    end

    input_beat = 0;
    output_beat = 0;
    for (int r = 0; r < record_count; r++) begin
      logic [291:0] beat;
      int beats;
      int bytes;

      record_code[r] = int'(record_lines[r + 1][19:16]);
      record_length[r] = int'(record_lines[r + 1][15:0]);
      record_deferrals[r] = DEFERRALS_OPEN;
      record_input_start[r] = input_beat;
      record_output_start[r] = output_beat;

      while (input_beat < u_source.beat_count && !u_source.beat_last(input_beat)) begin
        input_beat++;
      end
      input_beat++;

      beats = 0;
      bytes = 0;
      do begin
        beat = u_sink.expected_beat(output_beat);
        bytes += $countones(beat[287:256]);
        beats++;
        output_beat++;
      end while (!beat[288] && output_beat < u_sink.expected_count);

      if (record_code[r] != 0 ? (beats != 1 || bytes != 0) :
          (beats != (record_length[r] == 0 ? 1 : (record_length[r] + 31) / 32) || bytes != record_length[r])) begin
        fail($sformatf("case %s record %0d: %0d beats and %0d bytes do not match code %0d length %0d",
                       name, r, beats, bytes, record_code[r], record_length[r]));
      end
    end
    record_input_start[record_count] = input_beat;
    record_output_start[record_count] = output_beat;
    if (input_beat != u_source.beat_count || output_beat != u_sink.expected_count) begin
      fail($sformatf("case %s: %0d records do not cover %0d input and %0d output beats",
                     name, record_count, u_source.beat_count, u_sink.expected_count));
    end
    $display("case %s: %0d records, %0d input beats, %0d output beats",
             name, record_count, u_source.beat_count, u_sink.expected_count);
  endtask

  // Records built by the bench as one fixed-Huffman block (RFC 1951, section 3.2.6)
  logic [7:0] built_stream [$];
  logic [7:0] built_output [$];
  int built_bits;

  function automatic void put_bits(input int unsigned value, input int count);
    for (int i = 0; i < count; i++) begin
      if (built_bits % 8 == 0) begin
        built_stream.push_back(8'h00);
      end
      built_stream[built_stream.size() - 1][built_bits % 8] = value[i];
      built_bits++;
    end
  endfunction

  // Huffman codes go out from their most significant bit
  function automatic void put_code(input int unsigned code, input int length);
    for (int i = length - 1; i >= 0; i--) begin
      put_bits((code >> i) & 1, 1);
    end
  endfunction

  function automatic void begin_record();
    built_stream.delete();
    built_output.delete();
    built_bits = 0;
    put_bits(1, 1);
    put_bits(1, 2);
  endfunction

  function automatic void put_literal(input logic [7:0] value);
    if (value < 8'd144) begin
      put_code(32'h30 + 32'(value), 8);
    end else begin
      put_code(32'h190 + 32'(value) - 32'd144, 9);
    end
    built_output.push_back(value);
  endfunction

  function automatic int distance_base(input int code);
    return code < 4 ? code + 1 : ((2 + code % 2) << (code / 2 - 1)) + 1;
  endfunction

  // Lengths 3 to 34, whose length codes are all 7 bits long
  function automatic void put_match(input int length, input int distance);
    int code;
    int extra;
    int base;
    extra = length < 11 ? 0 : length < 19 ? 1 : 2;
    base = length < 11 ? length : length < 19 ? 11 + (length - 11) / 2 * 2 : 19 + (length - 19) / 4 * 4;
    code = length < 11 ? length - 2 : length < 19 ? 9 + (length - 11) / 2 : 13 + (length - 19) / 4;
    put_code(32'(code), 7);
    put_bits(32'(length - base), extra);
    code = 0;
    for (int c = 0; c < 30; c++) begin
      if (distance_base(c) <= distance) begin
        code = c;
      end
    end
    put_code(32'(code), 5);
    put_bits(32'(distance - distance_base(code)), code < 4 ? 0 : code / 2 - 1);
    for (int i = 0; i < length; i++) begin
      built_output.push_back(built_output[built_output.size() - distance]);
    end
  endfunction

  // Close the block and add the record behind the loaded case
  function automatic void end_record(input int deferrals = DEFERRALS_OPEN);
    int r;
    put_code(0, 7);
    r = record_count;
    record_code[r] = 0;
    record_length[r] = built_output.size();
    record_deferrals[r] = deferrals;
    for (int first = 0; first < built_stream.size(); first += 8) begin
      logic [63:0] data;
      int count;
      data = '0;
      count = 0;
      for (int b = first; b < first + 8 && b < built_stream.size(); b++) begin
        data[8 * count +: 8] = built_stream[b];
        count++;
      end
      u_source.append(first + 8 >= built_stream.size(), 8'((9'd1 << count) - 9'd1), data);
    end
    for (int first = 0; first < built_output.size(); first += 32) begin
      logic [255:0] data;
      logic [31:0] keep;
      data = '0;
      keep = '0;
      for (int b = first; b < first + 32 && b < built_output.size(); b++) begin
        data[8 * (b - first) +: 8] = built_output[b];
        keep[b - first] = 1'b1;
      end
      u_sink.append(first + 32 >= built_output.size(), keep, data);
    end
    record_count++;
    record_input_start[record_count] = u_source.beat_count;
    record_output_start[record_count] = u_sink.expected_count;
  endfunction

  // Literal tokens of four bytes that fill one half of the token store
  function automatic void put_literal_half();
    for (int i = 0; i < 4 * HALF_TOKENS; i++) begin
      put_literal(8'((7 * i + 3) % 251));
    end
  endfunction

  // Records whose deferrals the ordering rules fix in any timing. The first half of the token store
  // holds literals only, and the second half is sent only once the decoder has filled it, so F has
  // reached the end of the first half before any of the copies below arrive. A copy that reads only
  // the first half then never defers. The second op of a granule whose first op is a self-seeded run
  // reads that first op, which is still in its lane when the copy engine comes free, so it always
  // defers, exactly once.
  function automatic void put_forced_deferral(input logic [7:0] value);
    put_literal(value);
    put_match(3, 1);
    put_match(4, 4);
  endfunction

  // Lane `lane` holds FORCED_DEFERRALS deferred copies together. Each row gives the other three lanes
  // one 24-byte copy that reads two first-half granules in each of them. The dispatcher expands it in
  // two cycles, and the lanes take several times that to execute it, so the dispatcher runs ahead by
  // its credit window and the deferred copies wait together until the slow lanes reach their rows.
  function automatic void build_held_deferrals(input int lane);
    begin_record();
    put_literal_half();
    if (lane > 0) begin
      put_match(8 * lane, FAR_DISTANCE);
    end
    for (int row = 0; row < HELD_ROWS; row++) begin
      if (row < HELD_ROWS - FORCED_DEFERRALS) begin
        for (int b = 0; b < 8; b++) begin
          put_literal(8'h61 + 8'((row + b) % 26));
        end
      end else begin
        put_forced_deferral(8'h30 + 8'(row));
      end
      put_match(24, FAR_DISTANCE);
    end
    put_literal_half();
    end_record(FORCED_DEFERRALS);
  endfunction

  // A copy at the half boundary whose length passes its distance. Its segment ends at the seed wrap,
  // so the wrapped bytes read the first half again and the record has no deferral at all.
  function automatic void build_seed_wrap();
    begin_record();
    put_literal_half();
    put_match(10, 8);
    put_literal_half();
    end_record(0);
  endfunction

  function automatic int input_beats(input int record);
    return record_input_start[record + 1] - record_input_start[record];
  endfunction

  function automatic int output_beats(input int record);
    return record_output_start[record + 1] - record_output_start[record];
  endfunction

  // Valid record with the most input beats among records [0, limit)
  function automatic int longest_record(input int limit);
    int best;
    best = 0;
    for (int r = 0; r < limit; r++) begin
      if (record_code[r] == 0 && input_beats(r) > input_beats(best)) begin
        best = r;
      end
    end
    return best;
  endfunction

  function automatic int first_error_record();
    for (int r = 0; r < record_count; r++) begin
      if (record_code[r] != 0) begin
        return r;
      end
    end
    return -1;
  endfunction

  // Register model
  logic [31:0] model_ctrl;
  logic [31:0] model_irq_status;
  logic [31:0] model_records;
  logic [31:0] model_error_info;
  logic [31:0] model_bytes;
  logic [31:0] model_last_length;
  logic [31:0] model_deferrals;
  bit          deferrals_exact;

  function automatic void model_reset();
    u_sink.done_records.delete();
    irq_hold = 3;
    model_ctrl = '0;
    model_irq_status = '0;
    model_records = '0;
    model_error_info = '0;
    model_bytes = '0;
    model_last_length = '0;
    model_deferrals = '0;
    deferrals_exact = 1;
  endfunction

  initial begin
    model_reset();
  end

  // Status registers load within 5 cycles of a packet's last beat, and irq one cycle after them
  localparam int STATUS_CYCLES = 5;
  localparam int IRQ_CYCLES = 1;

  // Every packet updates the model when its last beat is taken

  always begin
    clk_step();
    while (u_sink.done_records.size() > 0) begin
      model_record(u_sink.done_records.pop_front());
      irq_hold = STATUS_CYCLES + IRQ_CYCLES;
    end
  end

  function automatic void model_record(input int record);
    if (record_code[record] != 0) begin
      model_error_info = {model_records[23:0], 4'h0, 4'(record_code[record])};
      model_irq_status |= IRQ_ERROR;
      model_last_length = '0;
    end else begin
      model_bytes += 32'(record_length[record]);
      model_last_length = 32'(record_length[record]);
    end
    if (record_deferrals[record] == DEFERRALS_OPEN) begin
      deferrals_exact = 0;
    end else begin
      model_deferrals += 32'(record_deferrals[record]);
    end
    model_irq_status |= IRQ_DONE;
    model_records++;
  endfunction

  function automatic logic model_irq();
    return (model_irq_status[0] && model_ctrl[1]) || (model_irq_status[1] && model_ctrl[2]);
  endfunction

  // Interrupt level and the enable after reset
  bit write_open;
  bit enable_written;
  bit irq_unsure;

  initial begin
    write_open = 0;
    enable_written = 0;
    irq_unsure = 0;
  end

  always begin
    @(negedge clk);
    if (!axil_clk) begin
      if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
        write_open = 1;
        if (s_axil_awaddr[7:2] == REG_CTRL[7:2] && s_axil_wstrb[0] && s_axil_wdata[0]) begin
          enable_written = 1;
        end
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_open = 0;
        irq_hold = 3;
      end
    end
    if (!axil_rst_n) begin
      irq_unsure |= write_open;
      write_open = 0;
    end
    if (!rst_n) begin
      enable_written = 0;
    end

    if (!random_phase && monitor_on && rst_n && core_reset_age == 0) begin
      if (s_axis_tready === 1'b1 && !enable_written) begin
        fail("s_axis_tready high before CTRL.ENABLE was written after reset");
      end
      if (irq_hold > 0) begin
        irq_hold--;
      end else if (!write_open && !irq_unsure && u_sink.done_records.size() == 0 && irq !== model_irq()) begin
        fail($sformatf("irq is %b, expected %b from IRQ_STATUS 0x%0x and CTRL 0x%0x",
                       irq, model_irq(), model_irq_status, model_ctrl));
      end
    end
  end

  // Register access
  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int status;
    logic [1:0] response;
    bit accepted;
    u_axil.read(address, status, data, response, accepted);
    if (status != STATUS_DONE) begin
      fail($sformatf("read of 0x%02x did not complete", address));
    end else if (response !== RESP_OKAY) begin
      fail($sformatf("read of 0x%02x: RRESP %b", address, response));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%02x) reads 0x%08x, expected 0x%08x", name, address, data, expected));
    end
  endtask

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe);
    logic [31:0] bytes;
    for (int b = 0; b < 4; b++) begin
      bytes[8*b +: 8] = {8{strobe[b]}};
    end
    if (address[7:2] == REG_CTRL[7:2]) begin
      model_ctrl = ((model_ctrl & ~bytes) | (data & bytes)) & CTRL_MASK;
    end else if (address[7:2] == REG_IRQ_STATUS[7:2]) begin
      model_irq_status &= ~(data & bytes);
    end
    irq_hold = 3;
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hf, input int order = ORDER_TOGETHER);
    int status;
    logic [1:0] response;
    bit accepted;
    u_axil.write(address, data, strobe, order, status, response, accepted);
    if (status != STATUS_DONE) begin
      fail($sformatf("write to 0x%02x did not complete", address));
    end else if (response !== RESP_OKAY) begin
      fail($sformatf("write to 0x%02x: BRESP %b", address, response));
    end else begin
      model_write(address, data, strobe);
    end
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    reg_write(REG_CTRL, value);
  endtask

  // A read started as a reset ends must have its address taken within 8 axil_clk cycles
  task automatic reg_read_after_reset(input logic [7:0] address, output logic [31:0] data);
    longint start;
    start = cycle;
    reg_read(address, data);
    if (start == release_cycle && u_axil.last_ar_clk_cycle - start > 16) begin
      fail($sformatf("read of 0x%02x in the first cycle after a reset taken %0d clk cycles later",
                     address, u_axil.last_ar_clk_cycle - start));
    end
  endtask

  // CTRL after an access whose outcome the bench cannot know in advance
  task automatic resync_ctrl(output logic [31:0] value);
    reg_read_after_reset(REG_CTRL, value);
    model_ctrl = value;
    irq_unsure = 0;
    irq_hold = 3;
  endtask

  task automatic check_irq(input string when);
    if (irq !== model_irq()) begin
      fail($sformatf("irq is %b %s, expected %b", irq, when, model_irq()));
    end
  endtask

  // Compare every counter and status register with the model, once idle
  task automatic check_registers(input string when);
    logic [31:0] status;
    clk_steps(SETTLE_CYCLES);
    reg_expect(REG_RECORDS, model_records, {"RECORDS ", when});
    reg_expect(REG_BYTES_OUT, model_bytes, {"BYTES_OUT ", when});
    reg_expect(REG_LAST_LENGTH, model_last_length, {"LAST_LENGTH ", when});
    reg_expect(REG_ERROR_INFO, model_error_info, {"ERROR_INFO ", when});
    reg_expect(REG_IRQ_STATUS, model_irq_status, {"IRQ_STATUS ", when});
    reg_expect(REG_CTRL, model_ctrl, {"CTRL ", when});
    reg_expect(REG_STATUS, 32'h0, {"STATUS ", when});
    check_deferrals(when);
    check_irq(when);
  endtask

  // DEFERRALS is exact after records with a fixed count. A record whose count depends on timing makes
  // the value read the new base, which may only have grown.
  task automatic check_deferrals(input string when);
    logic [31:0] data;
    if (deferrals_exact) begin
      reg_expect(REG_DEFERRALS, model_deferrals, {"DEFERRALS ", when});
    end else begin
      reg_read(REG_DEFERRALS, data);
      if (data < model_deferrals) begin
        fail($sformatf("DEFERRALS %s is %0d, below the %0d counted before", when, data, model_deferrals));
      end
      model_deferrals = data;
      deferrals_exact = 1;
    end
  endtask

  task automatic check_reset_values(input string when);
    reg_expect(REG_ID, ID_VALUE, {"ID ", when});
    reg_expect(REG_CTRL, 32'h0, {"CTRL ", when});
    reg_expect(REG_STATUS, 32'h0, {"STATUS ", when});
    reg_expect(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS ", when});
    reg_expect(REG_RECORDS, 32'h0, {"RECORDS ", when});
    reg_expect(REG_ERROR_INFO, 32'h0, {"ERROR_INFO ", when});
    reg_expect(REG_BYTES_OUT, 32'h0, {"BYTES_OUT ", when});
    reg_expect(REG_DEFERRALS, 32'h0, {"DEFERRALS ", when});
    reg_expect(REG_LAST_LENGTH, 32'h0, {"LAST_LENGTH ", when});
    if (irq !== 1'b0) begin
      fail($sformatf("irq is %b %s", irq, when));
    end
  endtask

  // Resets. The stream partners and the AXI4-Lite master share the resets,
  // so they drop their transfers in the same step.
  task automatic core_reset_assert();
    rst_n = 0;
    u_source.abort();
    u_sink.abort();
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    release_cycle = cycle;
    model_reset();
  endtask

  task automatic axil_reset_assert();
    axil_rst_n = 0;
    u_axil.bus_reset();
  endtask

  task automatic axil_reset_release();
    axil_rst_n = 1;
    release_cycle = cycle;
  endtask

  task automatic core_reset_pulse(input int length);
    core_reset_assert();
    clk_steps(length);
    core_reset_release();
  endtask

  task automatic axil_reset_pulse(input int length);
    axil_reset_assert();
    axil_steps(length);
    axil_reset_release();
  endtask

  task automatic power_on_reset();
    axil_step();
    core_reset_assert();
    axil_reset_assert();
    axil_steps(AXIL_RESET_MIN);
    core_reset_release();
    axil_reset_release();
    monitor_on = 1;
  endtask

  // Streaming
  longint progress_mark;
  int stall_cycles;

  task automatic wait_stream_done(input string what);
    progress_mark = -1;
    stall_cycles = 0;
    while (!(u_source.done() && u_sink.done())) begin
      clk_step();
      if (u_source.accepted + u_sink.beats_received != progress_mark) begin
        progress_mark = u_source.accepted + u_sink.beats_received;
        stall_cycles = 0;
      end else begin
        stall_cycles++;
      end
      if (stall_cycles >= STALL_LIMIT) begin
        fail($sformatf("%s: no stream progress for %0d cycles, input beat %0d of %0d, output beat %0d of %0d",
                       what, STALL_LIMIT, u_source.next_beat, u_source.end_beat,
                       u_sink.next_beat, u_sink.end_beat));
        return;
      end
    end
  endtask

  function automatic void queue_records(input int first, input int last);
    u_sink.expect_beats(record_output_start[first], record_output_start[last + 1], first);
    u_source.send(record_input_start[first], record_input_start[last + 1]);
  endfunction

  task automatic stream_records(input int first, input int last);
    queue_records(first, last);
    wait_stream_done($sformatf("case %s records %0d to %0d", case_name, first, last));
  endtask

  task automatic wait_input_beats(input int count, input string what);
    stall_cycles = 0;
    while (u_source.accepted < longint'(count)) begin
      clk_step();
      stall_cycles++;
      if (stall_cycles >= STALL_LIMIT) begin
        fail($sformatf("%s: input stalled at beat %0d", what, u_source.next_beat));
        return;
      end
    end
  endtask

  task automatic wait_output_beats(input int beat, input string what);
    stall_cycles = 0;
    while (u_sink.next_beat < beat) begin
      clk_step();
      stall_cycles++;
      if (stall_cycles >= STALL_LIMIT) begin
        fail($sformatf("%s: output stalled at beat %0d", what, u_sink.next_beat));
        return;
      end
    end
  endtask

  // Wait until no input beat has been taken for `cycles` cycles
  task automatic wait_input_still(input int cycles, input string what);
    longint last_count;
    int still;
    last_count = u_source.accepted;
    still = 0;
    stall_cycles = 0;
    while (still < cycles) begin
      clk_step();
      still = u_source.accepted == last_count ? still + 1 : 0;
      last_count = u_source.accepted;
      stall_cycles++;
      if (stall_cycles >= STALL_LIMIT) begin
        fail($sformatf("%s: input never came to rest", what));
        return;
      end
    end
  endtask

  // Step to the drive point just after the next address handshake
  task automatic wait_address_taken(input bit is_read);
    for (int i = 0; i < STALL_LIMIT; i++) begin
      @(negedge clk);
      if (!axil_clk && (is_read ? s_axil_arvalid && s_axil_arready : s_axil_awvalid && s_axil_awready)) begin
        @(posedge axil_clk);
        #(drive_ns);
        return;
      end
    end
    fail("bench: no address handshake to cut");
  endtask

  task automatic wait_output_valid(input string what);
    stall_cycles = 0;
    while (m_axis_tvalid !== 1'b1) begin
      clk_step();
      stall_cycles++;
      if (stall_cycles >= STALL_LIMIT) begin
        fail($sformatf("%s: no output beat", what));
        return;
      end
    end
  endtask

  // Tests
  string test_name;
  int seed;

  function automatic string case_name_or(input string default_name);
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = default_name;
    end
    return name;
  endfunction

  task automatic test_stream(input string name);
    power_on_reset();
    write_ctrl(CTRL_ENABLE | CTRL_IRQ_DONE | CTRL_IRQ_ERROR);
    load_case(name);
    u_source.clear_counts();
    u_sink.clear_counts();
    stream_records(0, record_count - 1);
    check_registers($sformatf("after case %s", name));
  endtask

  task automatic test_workload();
    longint cycles;
    test_stream("workload");
    cycles = u_sink.last_beat_cycle - u_source.first_accept_cycle + 1;
    if (u_sink.bytes_received == 0 || cycles <= 0) begin
      fail("workload sent no bytes");
    end else begin
      $display("workload: %0d packets, %0d bytes in %0d cycles", u_sink.packets_received, u_sink.bytes_received,
               cycles);
      $display("FIGURE bytes_per_kcycle %0d", u_sink.bytes_received * 1000 / cycles);
    end
  endtask

  task automatic test_chains();
    logic [31:0] deferrals;
    logic [31:0] later;
    int highest;
    int at_bound;
    int reads;
    test_stream("chains");
    reg_read(REG_DEFERRALS, deferrals);
    $display("chains: DEFERRALS %0d", deferrals);
    if (deferrals == 0) begin
      fail("DEFERRALS is zero after the chained copies");
    end

    // Copies in lane 3 alone. The second copy of each lane 3 granule reads the first, which is still
    // ahead of F when the copy engine comes free, so the lane must defer it. The first copy may defer
    // as well, so the four granules give 4 to 8 deferrals.
    begin_record();
    for (int granule = 0; granule < 16; granule++) begin
      if (granule % 4 != 3) begin
        for (int b = 0; b < 8; b++) begin
          put_literal(8'h41 + 8'((8 * granule + b) % 26));
        end
      end else begin
        put_match(4, 8 * granule);
        put_match(4, 4);
      end
    end
    end_record();
    stream_records(record_count - 1, record_count - 1);
    check_registers("after copies in lane 3 alone");
    reg_read(REG_DEFERRALS, later);
    $display("chains: lane 3 copies, DEFERRALS %0d", later - deferrals);
    if (later - deferrals < 32'd4 || later - deferrals > 32'd8) begin
      fail($sformatf("DEFERRALS grew by %0d after copies that lane 3 must defer, expected 4 to 8",
                     later - deferrals));
    end

    // Four deferred copies held together in one lane at a time, while STATUS is polled
    for (int lane = 0; lane < 4; lane++) begin
      build_held_deferrals(lane);
      stream_polling_defer_max(record_count - 1, FORCED_DEFERRALS, highest, at_bound, reads);
      $display("chains: %0d copies held in lane %0d, DEFER_MAX %0d in %0d of %0d reads",
               FORCED_DEFERRALS, lane, FORCED_DEFERRALS, at_bound, reads);
      if (highest != FORCED_DEFERRALS) begin
        fail($sformatf("STATUS.DEFER_MAX peaked at %0d with %0d copies held in lane %0d alone",
                       highest, FORCED_DEFERRALS, lane));
      end
      check_registers($sformatf("after %0d copies held in lane %0d", FORCED_DEFERRALS, lane));
    end

    build_seed_wrap();
    stream_records(record_count - 1, record_count - 1);
    check_registers("after a copy that wraps its seed at the half boundary");
  endtask

  // Stream one record and read STATUS until its packet is done. No lane may hold more than `bound`
  // deferred copies. `highest` is the largest DEFER_MAX read, and `at_bound` counts the reads of `bound`.
  task automatic stream_polling_defer_max(input int record, input int bound, output int highest,
                                          output int at_bound, output int reads);
    bit finished;
    finished = 0;
    highest = 0;
    at_bound = 0;
    reads = 0;
    fork
      begin
        stream_records(record, record);
        finished = 1;
      end
      begin
        logic [31:0] status;
        while (!finished) begin
          reg_read(REG_STATUS, status);
          if (int'(status[15:8]) > bound) begin
            fail($sformatf("STATUS.DEFER_MAX is %0d in record %0d, which can hold at most %0d in a lane",
                           status[15:8], record, bound));
          end
          highest = int'(status[15:8]) > highest ? int'(status[15:8]) : highest;
          at_bound += int'(status[15:8]) == bound;
          reads++;
        end
      end
    join
  endtask

  // Each error record goes with the record after it, back to back, and the
  // registers are checked and the interrupt cleared after every group.
  task automatic test_limits();
    int first;
    int last;
    power_on_reset();
    write_ctrl(CTRL_ENABLE | CTRL_IRQ_DONE | CTRL_IRQ_ERROR);
    load_case("limits");
    first = 0;
    while (first < record_count) begin
      last = first;
      if (record_code[first] != 0 && first + 1 < record_count && record_code[first + 1] == 0) begin
        last = first + 1;
      end
      stream_records(first, last);
      check_registers($sformatf("after limits records %0d to %0d", first, last));
      reg_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
      clk_steps(4);
      check_irq("after clearing IRQ_STATUS");
      first = last + 1;
    end
  endtask

  // Input gaps and output stalls change every few thousand cycles
  task automatic test_backpressure();
    bit finished;
    power_on_reset();
    write_ctrl(CTRL_ENABLE);
    load_case(case_name_or("mixed"));
    u_sink.ready_mode = READY_RANDOM;
    finished = 0;
    fork
      begin
        stream_records(0, record_count - 1);
        finished = 1;
      end
      begin
        while (!finished) begin
          u_source.gap_percent = random_range(0, 80);
          u_sink.ready_percent = random_range(10, 100);
          for (int i = 0; i < 2000 && !finished; i++) begin
            clk_step();
          end
        end
      end
    join
    u_source.gap_percent = 0;
    u_sink.ready_mode = READY_ALWAYS;
    check_registers("after backpressure");

    // One input beat every 24 cycles, so that a block header meets an empty input
    load_case("stalls");
    if (record_count != 7) begin
      fail($sformatf("case stalls holds %0d records, the test expects 7", record_count));
      return;
    end
    u_source.clear_counts();
    u_sink.clear_counts();
    u_source.beat_interval = 24;
    stream_records(0, 0);
    u_source.beat_interval = 0;
    check_registers("after input gaps at block boundaries");

    // Each long record fills both token halves while the packet of the short record ahead of it is held,
    // and stops the decoder just before the end of the record.
    for (int first = 1; first < record_count; first += 2) begin
      u_sink.ready_mode = READY_HELD;
      queue_records(first, first + 1);
      wait_output_valid($sformatf("record %0d before its packet is held", first));
      wait_input_still(100, $sformatf("records %0d and %0d with the output held", first, first + 1));
      u_sink.ready_mode = READY_ALWAYS;
      wait_stream_done($sformatf("records %0d and %0d after the output was released", first, first + 1));
      check_registers($sformatf("after records %0d and %0d behind a held packet", first, first + 1));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] got_read;
    int status;
    logic [1:0] response;
    bit accepted;
    int long_record;
    int error_record;
    int half;

    power_on_reset();

    // Reset values, unmapped space, ignored address bits
    check_reset_values("after reset");
    for (int address = int'(REG_LAST_MAPPED) + 4; address < 256; address += 4) begin
      reg_expect(8'(address), 32'h0, "unmapped address");
    end
    for (int low = 1; low < 4; low++) begin
      reg_expect(REG_ID | 8'(low), ID_VALUE, "ID at an unaligned address");
    end

    // Read-only registers and unmapped writes
    for (int address = 0; address < 256; address += 4) begin
      if (8'(address) != REG_CTRL && 8'(address) != REG_IRQ_STATUS) begin
        reg_write(8'(address), 32'hffff_ffff);
      end
    end
    check_reset_values("after writes to read-only and unmapped addresses");

    // CTRL: width, strobes, address bits, write orders
    write_ctrl(32'hffff_ffff);
    reg_expect(REG_CTRL, CTRL_MASK, "CTRL after writing all ones");
    reg_write(REG_CTRL, 32'h0, 4'b1110);
    reg_expect(REG_CTRL, CTRL_MASK, "CTRL after a write without byte 0");
    reg_write(REG_CTRL, 32'h0, 4'b0000);
    reg_expect(REG_CTRL, CTRL_MASK, "CTRL after a write with no strobes");
    reg_write(REG_CTRL, 32'hffff_fff8, 4'b0001);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write of byte 0");
    reg_write(REG_CTRL | 8'h3, 32'h5);
    reg_expect(REG_CTRL, 32'h5, "CTRL written at an unaligned address");
    reg_write(REG_CTRL, 32'h3, 4'hf, ORDER_AW_FIRST);
    reg_expect(REG_CTRL, 32'h3, "CTRL written AW before W");
    reg_write(REG_CTRL, 32'h6, 4'hf, ORDER_W_FIRST);
    reg_expect(REG_CTRL, 32'h6, "CTRL written W before AW");
    reg_write(REG_CTRL, 32'h1, 4'hf, ORDER_TOGETHER);
    reg_expect(REG_CTRL, 32'h1, "CTRL written AW and W together");

    // A write and a read arriving together: the write goes first
    fork
      u_axil.write(REG_CTRL, 32'h4, 4'hf, ORDER_TOGETHER, status, response, accepted);
      begin
        int read_status;
        logic [1:0] read_response;
        bit read_accepted;
        u_axil.read(REG_CTRL, read_status, got_read, read_response, read_accepted);
        if (read_status != STATUS_DONE || read_response !== RESP_OKAY) begin
          fail("read issued together with a write did not complete");
        end
      end
    join
    if (status != STATUS_DONE || response !== RESP_OKAY) begin
      fail("write issued together with a read did not complete");
    end
    model_write(REG_CTRL, 32'h4, 4'hf);
    if (got_read !== 32'h4) begin
      fail($sformatf("read issued together with a write of CTRL returned 0x%08x, expected 0x4", got_read));
    end

    // Slow response acceptance
    u_axil.response_delay = 5;
    write_ctrl(32'h2);
    reg_expect(REG_CTRL, 32'h2, "CTRL read with a slow RREADY");
    u_axil.response_delay = 0;

    // Completion interrupt and W1C
    load_case("mixed");
    write_ctrl(CTRL_ENABLE);
    stream_records(0, 0);
    check_registers("after one record, interrupts disabled");
    if (irq !== 1'b0) begin
      fail("irq raised with its enables clear");
    end
    write_ctrl(CTRL_ENABLE | CTRL_IRQ_DONE);
    clk_steps(4);
    check_irq("after enabling the done interrupt");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    reg_write(REG_IRQ_STATUS, 32'hffff_ffff, 4'b1110);
    reg_expect(REG_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after writes that clear nothing");
    check_irq("after writes that clear nothing");
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");
    clk_steps(4);
    check_irq("after clearing DONE");

    // Error interrupt
    error_record = first_error_record();
    if (error_record < 0) begin
      fail("case mixed holds no error record");
    end else begin
      write_ctrl(CTRL_ENABLE | CTRL_IRQ_ERROR);
      stream_records(error_record, error_record);
      check_registers("after an error record");
      if (irq !== 1'b1) begin
        fail("irq low after an error record with the error interrupt enabled");
      end
      reg_write(REG_IRQ_STATUS, IRQ_ERROR);
      clk_steps(4);
      check_irq("after clearing ERROR");
      reg_expect(REG_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after clearing ERROR");
      write_ctrl(CTRL_ENABLE | CTRL_IRQ_DONE);
      clk_steps(4);
      check_irq("after enabling only the done interrupt");
      write_ctrl(CTRL_ENABLE);
      clk_steps(4);
      check_irq("after disabling both interrupts");
    end

    // Status while a record is in flight, and CTRL cleared during a record
    long_record = longest_record(record_count - 1);
    half = input_beats(long_record) / 2;
    u_sink.ready_mode = READY_HELD;
    u_sink.expect_beats(record_output_start[long_record], record_output_start[long_record + 2], long_record);
    u_source.clear_counts();
    u_source.send(record_input_start[long_record], record_input_start[long_record] + half);
    wait_input_beats(half, "first half of a long record");
    clk_steps(8);
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b11) begin
      fail($sformatf("STATUS 0x%08x in mid-input, expected BUSY and DECODER_BUSY", data));
    end

    write_ctrl(32'h0);
    u_source.send(record_input_start[long_record] + half, record_input_start[long_record + 2]);
    wait_input_beats(input_beats(long_record), "second half of a long record with ENABLE clear");
    wait_output_valid("long record with the output held");
    clk_steps(8);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[2] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08x with the drain held, expected BUSY and DRAIN_ACTIVE", data));
    end
    u_sink.ready_mode = READY_ALWAYS;
    clk_steps(2000);
    if (u_source.accepted != longint'(input_beats(long_record))) begin
      fail("a record started while CTRL.ENABLE was clear");
    end
    if (u_sink.next_beat != record_output_start[long_record + 1]) begin
      fail("the record in flight did not complete after CTRL.ENABLE was cleared");
    end
    write_ctrl(CTRL_ENABLE);
    wait_stream_done("record after ENABLE was set again");
    check_registers("after clearing and setting ENABLE");
  endtask

  // The outcome of an access that a core reset may have cut. `accept_cycle`
  // and `response_cycle` are the clk edges of its handshakes.
  function automatic void check_cut_access(input string what, input longint fall_cycle,
                                           input longint response_cycle, input logic [1:0] response,
                                           input bit is_read, input logic [31:0] data,
                                           input logic [31:0] old_value);
    if (response === RESP_SLVERR) begin
      if (is_read && data !== 32'h0) begin
        fail($sformatf("%s: SLVERR read returned 0x%08x", what, data));
      end
    end else if (response === RESP_OKAY) begin
      if (response_cycle > fall_cycle + longint'(CUT_RESPONSE_WINDOW)) begin
        fail($sformatf("%s: OKAY %0d cycles after rst_n fell, expected SLVERR",
                       what, response_cycle - fall_cycle));
      end else if (is_read && data !== old_value) begin
        fail($sformatf("%s: read returned 0x%08x, expected 0x%08x", what, data, old_value));
      end
    end else begin
      fail($sformatf("%s: response %b", what, response));
    end
  endfunction

  task automatic test_reset_core();
    int long_record;
    int short_record;
    int status;
    logic [1:0] response;
    logic [31:0] data;
    bit accepted;
    longint fall_cycle;

    power_on_reset();
    write_ctrl(CTRL_ENABLE);
    load_case("mixed");
    long_record = longest_record(record_count);
    short_record = long_record == 0 ? 1 : 0;
    stream_records(short_record, short_record);

    // Mid-input
    u_source.clear_counts();
    queue_records(long_record, long_record);
    wait_input_beats(input_beats(long_record) / 2, "long record before the core reset");
    core_reset_pulse(CORE_RESET_MIN + 4);
    reg_read_after_reset(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08x in the first cycle after a core reset", data));
    end
    check_reset_values("after a core reset in mid-input");
    write_ctrl(CTRL_ENABLE);
    stream_records(short_record, short_record);
    check_registers("after a core reset in mid-input");

    // Mid-drain, output held
    u_sink.ready_mode = READY_RANDOM;
    u_sink.ready_percent = 50;
    queue_records(long_record, long_record);
    wait_output_beats(record_output_start[long_record] + output_beats(long_record) / 2, "mid-drain");
    u_sink.ready_mode = READY_HELD;
    clk_steps(20);
    if (m_axis_tvalid !== 1'b1) begin
      fail("no output beat waiting before the core reset in mid-drain");
    end
    core_reset_pulse(CORE_RESET_MIN);
    u_sink.ready_mode = READY_ALWAYS;
    write_ctrl(CTRL_ENABLE);
    check_registers("after a core reset in mid-drain");
    stream_records(long_record, long_record);
    stream_records(short_record, short_record);
    check_registers("after records following a core reset in mid-drain");

    // Write cut by a core reset
    write_ctrl(CTRL_ENABLE | CTRL_IRQ_DONE);
    fork
      u_axil.write(REG_CTRL, 32'h7, 4'hf, ORDER_TOGETHER, status, response, accepted);
      begin
        wait_address_taken(0);
        fall_cycle = cycle;
        core_reset_pulse(CORE_RESET_MIN);
      end
    join
    if (status != STATUS_DONE) begin
      fail("write cut by a core reset got no response");
    end
    check_cut_access("write cut by a core reset", fall_cycle, u_axil.last_b_clk_cycle, response, 0, 0, 0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write cut by a core reset");

    // Read cut by a core reset
    write_ctrl(CTRL_ENABLE);
    fork
      u_axil.read(REG_CTRL, status, data, response, accepted);
      begin
        wait_address_taken(1);
        fall_cycle = cycle;
        core_reset_pulse(CORE_RESET_MIN);
      end
    join
    if (status != STATUS_DONE) begin
      fail("read cut by a core reset got no response");
    end
    check_cut_access("read cut by a core reset", fall_cycle, u_axil.last_r_clk_cycle, response, 1, data,
                     CTRL_ENABLE);

    // Accesses offered while the core is in reset
    reset_in_access(RESET_CORE, 0, -6);
    reset_in_access(RESET_CORE, 1, -6);

    // AXI4-Lite and the engine afterwards
    check_reset_values("after accesses cut by a core reset");
    write_ctrl(CTRL_ENABLE);
    stream_records(0, record_count - 1);
    check_registers("after the core reset tests");

    // Core reset while the deferred queues hold copies, then the same record whole
    load_case("chains");
    queue_records(0, 0);
    wait_defer_max(0, DEFER_DEPTH / 2, "chained zero runs before the core reset");
    core_reset_pulse(CORE_RESET_MIN);
    check_reset_values("after a core reset with deferred copies waiting");
    write_ctrl(CTRL_ENABLE);
    stream_records(0, 0);
    check_registers("after a core reset with deferred copies waiting");
  endtask

  // Poll STATUS until DEFER_MAX reaches `depth`, which must happen before the packet of `record` begins
  task automatic wait_defer_max(input int record, input int depth, input string what);
    logic [31:0] status;
    status = '0;
    while (int'(status[15:8]) < depth) begin
      if (u_sink.next_beat != record_output_start[record]) begin
        fail($sformatf("%s: STATUS.DEFER_MAX never reached %0d", what, depth));
        return;
      end
      reg_read(REG_STATUS, status);
      if (int'(status[15:8]) > DEFER_DEPTH) begin
        fail($sformatf("%s: STATUS.DEFER_MAX is %0d, above the queue depth %0d", what, status[15:8], DEFER_DEPTH));
      end
    end
    $display("%s: DEFER_MAX %0d at cycle %0d", what, status[15:8], cycle);
  endtask

  // Register traffic runs alongside the records, and the AXI4-Lite reset
  // lands in a write, then in a read.
  task automatic test_reset_axil();
    bit finished;
    int rounds;
    logic [31:0] values [2];

    power_on_reset();
    write_ctrl(CTRL_ENABLE);
    load_case("mixed");
    values[0] = CTRL_ENABLE | CTRL_IRQ_DONE;
    values[1] = CTRL_ENABLE | CTRL_IRQ_ERROR;
    finished = 0;
    fork
      begin
        stream_records(0, record_count - 1);
        finished = 1;
      end
      begin
        int round;
        round = 0;
        while (!finished) begin
          int status;
          logic [1:0] response;
          logic [31:0] data;
          bit accepted;
          logic [31:0] old_value;
          logic [31:0] new_value;

          rounds = round + 1;
          old_value = model_ctrl;
          new_value = values[round % 2];
          if (round % 3 == 1) begin
            fork
              u_axil.write(REG_CTRL, new_value, 4'hf, ORDER_TOGETHER, status, response, accepted);
              begin
                axil_steps(1 + round % 4);
                axil_reset_pulse(AXIL_RESET_MIN);
              end
            join
            resync_ctrl(data);
            if (data !== (accepted ? new_value : old_value)) begin
              fail($sformatf("CTRL 0x%08x after a write of 0x%08x cut by an AXI4-Lite reset, was 0x%08x",
                             data, new_value, old_value));
            end
          end else if (round % 3 == 2) begin
            fork
              u_axil.read(REG_RECORDS, status, data, response, accepted);
              begin
                axil_steps(1 + round % 3);
                axil_reset_pulse(AXIL_RESET_MIN);
              end
            join
            reg_expect(REG_CTRL, old_value, "CTRL after a read cut by an AXI4-Lite reset");
          end else begin
            write_ctrl(new_value);
            reg_expect(REG_CTRL, new_value, "CTRL during traffic");
          end
          round++;
        end
      end
    join
    $display("reset_axil: %0d register rounds alongside the records", rounds);
    write_ctrl(CTRL_ENABLE | CTRL_IRQ_DONE);
    check_registers("after records with AXI4-Lite resets");
  endtask

  // Random start state
  task automatic random_start(input int cycles);
    random_phase = 1;
    monitor_on = 0;
    u_source.random_mode = 1;
    u_sink.random_mode = 1;
    u_axil.random_mode = 1;
    repeat (cycles) begin
      clk_step();
      rst_n = next_random() % 4 != 0;
      axil_rst_n = next_random() % 4 != 0;
      scan_en = next_random() % 2 == 0;
      for (int c = 0; c < ENGINE_CHAINS; c++) begin
        scan_in[c] = next_random() % 2 == 0;
      end
    end
    rst_n = 1;
    axil_rst_n = 1;
    axil_step();
    u_source.random_mode = 0;
    u_sink.random_mode = 0;
    u_axil.random_mode = 0;
    scan_en = 0;
    scan_in = '0;
    axil_step();
    u_source.abort();
    u_source.clear_counts();
    u_sink.clear_counts();
    u_axil.bus_idle();
    random_phase = 0;
  endtask

  // Assert a reset at `offset` clk cycles into one register access, each
  // reset at its minimum length, then access CTRL in the first cycle after.
  task automatic reset_in_access(input int kind, input bit is_read, input int offset);
    int status;
    logic [1:0] response;
    logic [31:0] data;
    bit accepted;
    longint fall_cycle;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    string what;

    what = $sformatf("%s reset %0d cycles into a %s", kind == RESET_CORE ? "core" : kind == RESET_AXIL ?
                     "AXI4-Lite" : "core and AXI4-Lite", offset, is_read ? "read" : "write");
    old_value = CTRL_ENABLE;
    new_value = CTRL_ENABLE | CTRL_IRQ_DONE | CTRL_IRQ_ERROR;
    write_ctrl(old_value);
    axil_step();
    status = -1;
    accepted = 0;
    fork
      begin
        if (offset < 0) begin
          clk_steps(-offset);
        end
        if (is_read) begin
          u_axil.read(REG_CTRL, status, data, response, accepted);
        end else begin
          u_axil.write(REG_CTRL, new_value, 4'hf, ORDER_TOGETHER, status, response, accepted);
        end
      end
      begin
        if (offset > 0) begin
          clk_steps(offset);
        end
        fall_cycle = cycle;
        fork
          if (kind != RESET_AXIL) begin
            core_reset_assert();
            clk_steps(CORE_RESET_MIN);
            core_reset_release();
          end
          if (kind != RESET_CORE) begin
            axil_reset_assert();
            axil_steps(AXIL_RESET_MIN);
            axil_reset_release();
          end
        join
      end
    join

    // Response of the access itself
    if (kind == RESET_CORE) begin
      if (status != STATUS_DONE) begin
        fail($sformatf("%s: no response", what));
      end else if (accepted && (is_read ? u_axil.last_ar_clk_cycle : u_axil.last_aw_clk_cycle) <= fall_cycle +
                   longint'(CORE_RESET_REACH)) begin
        check_cut_access(what, fall_cycle, is_read ? u_axil.last_r_clk_cycle : u_axil.last_b_clk_cycle,
                         response, is_read, data, old_value);
      end else if (response !== RESP_OKAY) begin
        fail($sformatf("%s: access accepted after the reset got response %b", what, response));
      end else if (is_read && data !== 32'h0) begin
        fail($sformatf("%s: read accepted after the reset returned 0x%08x", what, data));
      end else if (offset < 0 && (is_read ? u_axil.last_ar_clk_cycle : u_axil.last_aw_clk_cycle) >
                   release_cycle + 16) begin
        fail($sformatf("%s: access offered in the reset taken %0d clk cycles after it ended", what,
                       (is_read ? u_axil.last_ar_clk_cycle : u_axil.last_aw_clk_cycle) - release_cycle));
      end
    end else if (status == STATUS_DONE) begin
      if (response !== RESP_OKAY) begin
        fail($sformatf("%s: access completed before the reset got response %b", what, response));
      end else if (is_read && data !== old_value) begin
        fail($sformatf("%s: read completed before the reset returned 0x%08x", what, data));
      end
    end

    // CTRL afterwards, read in the first cycle after the reset
    resync_ctrl(data);
    if (kind == RESET_CORE) begin
      expected = (!is_read && status == STATUS_DONE && response === RESP_OKAY &&
                  u_axil.last_aw_clk_cycle > fall_cycle + longint'(CORE_RESET_REACH)) ? new_value : 32'h0;
      if (data !== expected) begin
        fail($sformatf("%s: CTRL reads 0x%08x afterwards, expected 0x%08x", what, data, expected));
      end
    end else if (kind == RESET_BOTH) begin
      if (data !== 32'h0) begin
        fail($sformatf("%s: CTRL reads 0x%08x afterwards, expected 0", what, data));
      end
    end else begin
      expected = is_read || !accepted ? old_value : new_value;
      if (data !== expected) begin
        fail($sformatf("%s: CTRL reads 0x%08x afterwards, expected 0x%08x", what, data, expected));
      end
    end
  endtask

  task automatic test_reset_both();
    int first;
    int latency;
    int status;
    logic [1:0] response;
    logic [31:0] data;
    bit accepted;
    longint start;

    // Random start, then both resets together, each at its minimum length
    random_start(random_range(16, 200));
    fork
      begin
        core_reset_assert();
        clk_steps(CORE_RESET_MIN);
        core_reset_release();
      end
      begin
        axil_reset_assert();
        axil_steps(AXIL_RESET_MIN);
        axil_reset_release();
      end
    join
    monitor_on = 1;
    reg_read_after_reset(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08x in the first cycle after both resets", data));
    end
    check_reset_values("after both resets from a random start");
    write_ctrl(CTRL_ENABLE);
    load_case("mixed");
    stream_records(0, record_count / 2 - 1);
    check_registers("after both resets from a random start");

    // Core reset alone in mid-traffic
    first = record_count / 2;
    queue_records(first, record_count - 1);
    wait_output_beats(record_output_start[first] + 1, "core reset in mid-traffic");
    clk_steps(random_range(0, 7));
    core_reset_pulse(CORE_RESET_MIN);
    reg_read_after_reset(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08x in the first cycle after a core reset", data));
    end
    check_reset_values("after a core reset at its minimum length");
    write_ctrl(CTRL_ENABLE);
    stream_records(0, record_count - 1);
    check_registers("after a core reset at its minimum length");

    // AXI4-Lite reset alone in mid-access
    fork
      u_axil.write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_DONE, 4'hf, ORDER_TOGETHER, status, response, accepted);
      begin
        axil_steps(1);
        axil_reset_pulse(AXIL_RESET_MIN);
      end
    join
    resync_ctrl(data);
    if (data !== (accepted ? CTRL_ENABLE | CTRL_IRQ_DONE : CTRL_ENABLE)) begin
      fail($sformatf("CTRL 0x%08x after a write cut by an AXI4-Lite reset", data));
    end
    stream_records(0, record_count - 1);
    check_registers("after an AXI4-Lite reset at its minimum length");

    // Each reset in every cycle of one access
    axil_step();
    start = cycle;
    write_ctrl(CTRL_ENABLE);
    latency = int'(cycle - start);
    $display("reset_both: CTRL write takes %0d cycles, resets at offsets -8 (core) or 0 to %0d", latency,
             latency + 4);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int is_read = 0; is_read < 2; is_read++) begin
        for (int offset = kind == RESET_CORE ? -8 : 0; offset <= latency + 4; offset++) begin
          reset_in_access(kind, is_read[0], offset);
        end
      end
    end

    // Engine afterwards
    model_reset();
    core_reset_pulse(CORE_RESET_MIN);
    write_ctrl(CTRL_ENABLE);
    stream_records(0, record_count - 1);
    check_registers("after resets in every cycle of an access");
  endtask

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ 32'(seed);
    u_source.random_state = 32'h85eb_ca6b ^ 32'(seed);
    u_sink.random_state = 32'hc2b2_ae35 ^ 32'(seed);
    u_axil.random_state = 32'h27d4_eb2f ^ 32'(seed);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "blocks": test_stream("blocks");
      "short": test_stream("short");
      "zeroruns": test_stream("zeroruns");
      "chains": test_chains();
      "limits": test_limits();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_axil": test_reset_axil();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Late or extra beats
    clk_steps(200);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  end

endmodule
