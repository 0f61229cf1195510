// Compressed-stream driver for the engine testbench
module dcmp_stream_source (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAPACITY = 1 << 17;

  // Each line is {last, keep, data}, after a first line holding the count
  logic [75:0] beats [CAPACITY];
  int beat_count;

  int next_beat;
  int end_beat;
  int gap_percent;
  int beat_interval;
  int interval_left;
  bit random_mode;
  int unsigned random_state;

  longint accepted;
  longint first_accept_cycle;

  int errors;
  real drive_ns;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    drive_ns = period_ns / 4.0;
    errors = 0;
    beat_count = 0;
    next_beat = 0;
    end_beat = 0;
    gap_percent = 0;
    beat_interval = 0;
    interval_left = 0;
    random_mode = 0;
    random_state = 32'h0bad_cafe;
    accepted = 0;
    first_accept_cycle = -1;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tvalid = 0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit load(input string path);
    beats[0] = '0;
    $readmemh(path, beats);
    beat_count = int'(beats[0][31:0]);
    if (beat_count <= 0 || beat_count >= CAPACITY) begin
      errors++;
      $display("BENCH FAIL: input: %s holds %0d beats", path, beat_count);
      beat_count = 0;
      return 0;
    end
    next_beat = 0;
    end_beat = 0;
    return 1;
  endfunction

  function automatic logic beat_last(input int index);
    return beats[index + 1][72];
  endfunction

  function automatic void append(input logic last, input logic [7:0] keep, input logic [63:0] data);
    beats[beat_count + 1] = {3'b000, last, keep, data};
    beat_count++;
  endfunction

  // Queue beats [first, stop) of the loaded case
  function automatic void send(input int first, input int stop);
    next_beat = first;
    end_beat = stop;
  endfunction

  function automatic bit done();
    return next_beat >= end_beat && !tvalid;
  endfunction

  // The DMA channel shares ARESETn with the core, so it drops the record in flight
  function automatic void abort();
    tvalid = 0;
    end_beat = next_beat;
  endfunction

  function automatic void clear_counts();
    accepted = 0;
    first_accept_cycle = -1;
  endfunction

  function automatic void present(input int index);
    tlast = beats[index + 1][72];
    tkeep = beats[index + 1][71:64];
    tdata = beats[index + 1][63:0];
    tvalid = 1;
  endfunction

  always begin
    bit fire;

    @(negedge clk);
    fire = tvalid && tready && rst_n;

    @(posedge clk);
    #(drive_ns);

    if (random_mode) begin
      tdata = {next_random(), next_random()};
      tkeep = 8'(next_random());
      tlast = next_random() % 2 == 0;
      tvalid = next_random() % 2 == 0;
    end else begin
      if (fire) begin
        accepted++;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        next_beat++;
        tvalid = 0;
        interval_left = beat_interval;
      end
      if (!rst_n) begin
        abort();
      end else if (!tvalid && next_beat < end_beat) begin
        if (interval_left > 0) begin
          interval_left--;
        end else if (gap_percent == 0 || next_random() % 100 >= gap_percent) begin
          present(next_beat);
        end
      end
      if (!tvalid) begin
        tdata = '0;
        tkeep = '0;
        tlast = 0;
      end
    end
  end

endmodule
