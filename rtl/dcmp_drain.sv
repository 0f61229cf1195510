// Output drain at the east end of the band.
// Once round control has judged a record complete, we read lane-local index k of all four lanes
// together for beats k = 0 and up, and the returned words go into a small beat buffer. A read is
// issued only while the buffer has room for it and for every read still in flight, so output
// back-pressure never loses a beat. An empty or failed record sends one null beat instead. The
// record is done when its tlast beat has left the output port.
module dcmp_drain
  import dcmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // record from round control
  input  logic                     start_valid,
  input  logic [OFFSET_W-1:0]      start_length,
  input  logic [3:0]               start_error,
  output logic                     done,

  // lane reads
  output logic                     read_valid,
  output logic [LOCAL_INDEX_W-1:0] read_index,
  input  logic                     return_valid,
  input  logic [255:0]             return_data,

  // beat buffer head for the output port
  output logic                     head_valid,
  output logic [255:0]             head_data,
  output logic [5:0]               head_count,
  output logic                     head_last,
  input  logic                     head_pop,
  input  logic                     last_sent,

  // packet record for the registers
  output logic                     packet_valid,
  output logic [OFFSET_W-1:0]      packet_length,
  output logic [3:0]               packet_error,
  output logic                     active
);

  localparam int DEPTH = OUTPUT_BUFFER_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int BEATS_W = LOCAL_INDEX_W + 1;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT_SENT
  } state_t;

  state_t state;

  logic [OFFSET_W-1:0]      length;
  logic [3:0]               error;
  logic                     null_beat;
  logic [LOCAL_INDEX_W-1:0] last_index;
  logic [LOCAL_INDEX_W-1:0] issue_index;
  logic [LOCAL_INDEX_W-1:0] return_index;
  logic [5:0]               last_count;
  logic [COUNT_W-1:0]       reserved;
  logic                     credit;
  logic                     issue;

  assign credit = reserved < COUNT_W'(DEPTH);
  assign issue = (state == ISSUE) && credit;

  // Record sequence
  logic [BYTE_ADDR_W-1:0] length_minus_one;

  assign length_minus_one = BYTE_ADDR_W'(start_length - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      null_beat <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start_valid) begin
            null_beat <= (start_length == '0) || (start_error != ERR_NONE);
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (issue && (null_beat || issue_index == last_index)) begin
            state <= WAIT_SENT;
          end
        end

        WAIT_SENT: begin
          if (last_sent) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    assert (!(start_valid && state != IDLE)) else $error("drain started while busy");
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start_valid) begin
      length <= start_length;
      error <= start_error;
      last_index <= length_minus_one[5 +: LOCAL_INDEX_W];
      last_count <= {1'b0, length_minus_one[4:0]} + 6'd1;
    end
  end

  // Lane reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_index <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue && !null_beat;
      if (state == IDLE) begin
        issue_index <= '0;
      end else if (issue) begin
        issue_index <= issue_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_index <= issue_index;
  end

  // Buffer credit, taken at issue and returned when the beat leaves for the output port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_W'(issue) - COUNT_W'(head_pop);
    end
  end

  // Returned beats, zeroed beyond the end of the record
  logic               push;
  logic [256+6+1-1:0] push_entry;
  logic               push_last;
  logic [5:0]         push_count;
  logic [255:0]       push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_index <= '0;
    end else if (state == IDLE) begin
      return_index <= '0;
    end else if (return_valid) begin
      return_index <= return_index + 1'b1;
    end
  end

  assign push = return_valid || (issue && null_beat);
  assign push_last = null_beat || (return_index == last_index);
  assign push_count = null_beat ? 6'd0 : (push_last ? last_count : 6'd32);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      push_data[8*b +: 8] = (6'(b) < push_count) ? return_data[8*b +: 8] : 8'd0;
    end
  end

  assign push_entry = {push_last, push_count, push_data};

  // Beat buffer
  logic [256+6+1-1:0] head_entry;
  logic [COUNT_W-1:0] count;

  dcmp_fifo #(
    .WIDTH (256 + 6 + 1),
    .DEPTH (DEPTH),
    .NAME  ("beat buffer")
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .write_data (push_entry),
    .pop        (head_pop),
    .read_data  (head_entry),
    .count      (count)
  );

  assign head_valid = (count != '0);
  assign {head_last, head_count, head_data} = head_entry;

  // Packet record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      packet_valid <= (state == WAIT_SENT) && last_sent;
      active <= (state != IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_SENT) begin
      packet_length <= (error != ERR_NONE) ? '0 : length;
      packet_error <= error;
    end
  end

endmodule
