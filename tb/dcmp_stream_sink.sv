// Decompressed-stream receiver and scoreboard for the engine testbench
module dcmp_stream_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         monitor_on,

  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAPACITY = 1 << 16;
  localparam int ERROR_LIMIT = 10;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  // Each line is {last, keep, data}, after a first line holding the count
  logic [291:0] expected [CAPACITY];
  int expected_count;

  int next_beat;
  int end_beat;
  int record_number;
  int beat_in_record;

  int ready_mode;
  int ready_percent;
  bit random_mode;
  int unsigned random_state;

  int errors;
  longint beats_received;
  longint bytes_received;
  longint packets_received;
  longint last_beat_cycle;

  // Records whose packets have ended, in order, for the register model
  int done_records [$];

  real drive_ns;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    drive_ns = period_ns / 4.0;
    expected_count = 0;
    next_beat = 0;
    end_beat = 0;
    record_number = 0;
    beat_in_record = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    random_mode = 0;
    random_state = 32'h5eed_0123;
    errors = 0;
    clear_counts();
    tready = 0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: output: %s (cycle %0d)", message, cycle);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: output: too many errors");
      $finish;
    end
  endfunction

  function automatic void clear_counts();
    beats_received = 0;
    bytes_received = 0;
    packets_received = 0;
    last_beat_cycle = -1;
  endfunction

  function automatic bit load(input string path);
    expected[0] = '0;
    $readmemh(path, expected);
    expected_count = int'(expected[0][31:0]);
    if (expected_count <= 0 || expected_count >= CAPACITY) begin
      errors++;
      $display("BENCH FAIL: output: %s holds %0d beats", path, expected_count);
      expected_count = 0;
      return 0;
    end
    next_beat = 0;
    end_beat = 0;
    return 1;
  endfunction

  function automatic logic [291:0] expected_beat(input int index);
    return expected[index + 1];
  endfunction

  function automatic void append(input logic last, input logic [31:0] keep, input logic [255:0] data);
    expected[expected_count + 1] = {3'b000, last, keep, data};
    expected_count++;
  endfunction

  // Expect beats [first, stop) of the loaded case, the first of them opening record `record`
  function automatic void expect_beats(input int first, input int stop, input int record);
    next_beat = first;
    end_beat = stop;
    record_number = record;
    beat_in_record = 0;
  endfunction

  function automatic bit done();
    return next_beat >= end_beat;
  endfunction

  // The output buffer shares ARESETn with the core and drops the open packet
  function automatic void abort();
    end_beat = next_beat;
  endfunction

  function automatic void check_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    logic [291:0] want;
    int bytes;

    if (next_beat >= end_beat) begin
      fail($sformatf("unexpected beat, tkeep %08x tlast %0b", keep, last));
      return;
    end

    want = expected[next_beat + 1];
    if (last !== want[288]) begin
      fail($sformatf("beat %0d (record %0d, beat %0d): tlast %0b, expected %0b",
                     next_beat, record_number, beat_in_record, last, want[288]));
    end
    if (keep !== want[287:256]) begin
      fail($sformatf("beat %0d (record %0d, beat %0d): tkeep %08x, expected %08x",
                     next_beat, record_number, beat_in_record, keep, want[287:256]));
    end
    for (int b = 0; b < 32; b++) begin
      logic [7:0] got;
      logic [7:0] ref_byte;
      got = data[8*b +: 8];
      ref_byte = want[256 + b] ? want[8*b +: 8] : 8'h00;
      if (got !== ref_byte) begin
        fail($sformatf("beat %0d (record %0d, beat %0d): byte %0d is %02x, expected %02x%s",
                       next_beat, record_number, beat_in_record, b, got, ref_byte,
                       want[256 + b] ? "" : " outside tkeep"));
        break;
      end
    end

    bytes = $countones(keep);
    beats_received++;
    bytes_received += longint'(bytes);
    last_beat_cycle = cycle;
    next_beat++;
    beat_in_record++;
    if (last) begin
      done_records.push_back(record_number);
      packets_received++;
      record_number++;
      beat_in_record = 0;
    end
  endfunction

  // A beat that waits for tready must stay as it is (AMBA AXI4-Stream Protocol Specification, section
  // Handshake process). A core reset ends the wait, since the output buffer is reset with it.
  bit waiting;
  logic [288:0] waiting_beat;

  initial begin
    waiting = 0;
    waiting_beat = '0;
  end

  always begin
    bit fire;
    logic [255:0] data;
    logic [31:0] keep;
    logic last;

    @(negedge clk);
    fire = tvalid && tready && rst_n;
    data = tdata;
    keep = tkeep;
    last = tlast;
    if (monitor_on && !random_mode && rst_n) begin
      if ($isunknown(tvalid)) begin
        fail("m_axis_tvalid unknown");
      end else if (tvalid && $isunknown({tlast, tkeep, tdata})) begin
        fail("m_axis payload unknown while tvalid");
      end
      if (waiting && (tvalid !== 1'b1 || {tlast, tkeep, tdata} !== waiting_beat)) begin
        fail($sformatf("beat %0d changed or withdrawn while waiting for tready", next_beat));
      end
    end
    waiting = monitor_on && !random_mode && rst_n && tvalid === 1'b1 && tready !== 1'b1;
    waiting_beat = {tlast, tkeep, tdata};

    @(posedge clk);
    #(drive_ns);

    if (fire && monitor_on && !random_mode) begin
      check_beat(data, keep, last);
    end

    if (random_mode) begin
      tready = next_random() % 2 == 0;
    end else begin
      case (ready_mode)
        READY_RANDOM: tready = next_random() % 100 < ready_percent;
        READY_HELD: tready = 0;
        default: tready = 1;
      endcase
    end
  end

endmodule
