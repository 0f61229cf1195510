// Compressed stream port registers and the credit feed into the decoder.
// Every pin is captured each cycle, and a beat counts as taken when the captured valid met the
// tready we drove in that cycle. Taken beats pass through a small buffer whose tready leaves room
// for the beat at the pins, so back-pressure from the decoder never loses one. New records start
// only while CTRL.ENABLE is set, which is checked on the cycle that a tlast beat is taken.
module dcmp_input_port
  import dcmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        in_valid,
  output logic [63:0] in_data,
  output logic [7:0]  in_keep,
  output logic        in_last,
  input  logic        in_ready,

  output logic        record_started
);

  localparam int DEPTH = INPUT_BUFFER_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int BEAT_W = 64 + 8 + 1;

  // Port registers
  logic              beat_valid;
  logic [BEAT_W-1:0] beat;
  logic              record_open;
  logic              in_ready_q;

  always_ff @(posedge clk) begin
    beat <= {s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  end

  // Only single-bit flops see the raw valid and tlast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      record_open <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid && s_axis_tready;
      if (s_axis_tvalid && s_axis_tready) begin
        record_open <= !s_axis_tlast;
      end
      in_ready_q <= in_ready;
    end
  end

  // Record start for the busy count
  logic beat_opens_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_opens_record <= 1'b1;
      record_started <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_opens_record <= beat[BEAT_W-1];
      end
      record_started <= beat_valid && beat_opens_record;
    end
  end

  // Beat buffer
  logic [BEAT_W-1:0]  buffer_head;
  logic [COUNT_W-1:0] count;
  logic               pop;

  assign pop = (count != '0) && in_ready_q;

  dcmp_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (DEPTH),
    .NAME  ("input buffer")
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (beat_valid),
    .write_data (beat),
    .pop        (pop),
    .read_data  (buffer_head),
    .count      (count)
  );

  // Ready counts the beat in the port register and the one that may be taken while tready is high
  logic [COUNT_W:0] committed;
  logic             room;
  logic             open_next;

  assign committed = (COUNT_W+1)'(count) + (COUNT_W+1)'(beat_valid) + (COUNT_W+1)'(s_axis_tready) - (COUNT_W+1)'(pop);
  assign room = committed <= (COUNT_W+1)'(DEPTH - 1);
  assign open_next = (s_axis_tvalid && s_axis_tready) ? !s_axis_tlast : record_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= room && (enable || open_next);
    end
  end

  // Decoder feed, one beat a cycle while its credit is open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    {in_last, in_keep, in_data} <= buffer_head;
  end

endmodule
