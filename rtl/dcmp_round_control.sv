// Round control at the hub.
// We keep the watermark F as the least of the four lane reports and of the dispatcher's issue frontier,
// taken late enough that an op on its way to a lane is always covered by one or the other. A record's
// pass two ends when F reaches the length from its end token, and the drain then runs. Only after the
// drain has finished do we clear F and the frontier history and start the next record.
module dcmp_round_control
  import dcmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // issue frontier and record end from the dispatcher
  input  logic                  frontier_valid,
  input  logic                  frontier_epoch,
  input  logic [OFFSET_W-1:0]   frontier,
  input  logic                  end_valid,
  input  logic [OFFSET_W-1:0]   end_length,
  input  logic [3:0]            end_error,

  // lane reports and the watermark
  input  logic [3:0]            low_valid,
  input  logic [4*OFFSET_W-1:0] low_byte,
  output logic [OFFSET_W-1:0]   watermark,

  // record sequence
  output logic                  start,
  output logic                  drain_start,
  output logic [OFFSET_W-1:0]   drain_length,
  output logic [3:0]            drain_error,
  input  logic                  drain_done
);

  localparam int LANES = 4;
  // The dispatcher's frontier register, the band stage and F itself make up the rest of the delay
  localparam int HISTORY = FRONTIER_DELAY - 3;

  // The cleared F must sit in every lane's frontier register before the first op can arrive
  localparam int CLEAR_CYCLES = 2;

  typedef enum logic [1:0] {
    CLEAR,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  logic   epoch;
  logic   clearing;

  assign clearing = (state == CLEAR);

  // Lane reports
  logic [OFFSET_W-1:0] report [LANES];
  logic [OFFSET_W-1:0] low_pair [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        report[lane] <= LOW_NONE;
      end
      for (int pair = 0; pair < 2; pair++) begin
        low_pair[pair] <= LOW_NONE;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        report[lane] <= low_valid[lane] ? low_byte[lane*OFFSET_W +: OFFSET_W] : LOW_NONE;
      end
      for (int pair = 0; pair < 2; pair++) begin
        low_pair[pair] <= (report[2*pair] < report[2*pair+1]) ? report[2*pair] : report[2*pair+1];
      end
    end
  end

  // Frontier history. A frontier of the previous record carries the old epoch and reads as zero.
  logic [OFFSET_W-1:0] history [HISTORY];

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= (frontier_valid && frontier_epoch == epoch) ? frontier : '0;
      for (int i = 1; i < HISTORY; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // Watermark
  logic [OFFSET_W-1:0] lane_low;
  logic [OFFSET_W-1:0] watermark_next;

  assign lane_low = (low_pair[0] < low_pair[1]) ? low_pair[0] : low_pair[1];
  assign watermark_next = (history[HISTORY-1] < lane_low) ? history[HISTORY-1] : lane_low;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      watermark <= '0;
    end else begin
      watermark <= watermark_next;
    end
  end

  // Record sequence
  logic [1:0]          clear_count;
  logic                end_seen;
  logic [OFFSET_W-1:0] length;
  logic [3:0]          error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      epoch <= 1'b1;
      clear_count <= '0;
      end_seen <= 1'b0;
      start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      start <= 1'b0;
      drain_start <= 1'b0;
      case (state)
        CLEAR: begin
          clear_count <= clear_count + 1'b1;
          if (clear_count == 2'(CLEAR_CYCLES)) begin
            start <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          if (end_valid) begin
            end_seen <= 1'b1;
          end
          if (end_seen && watermark >= length) begin
            end_seen <= 1'b0;
            drain_start <= 1'b1;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_done) begin
            epoch <= !epoch;
            clear_count <= '0;
            state <= CLEAR;
          end
        end

        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      length <= end_length;
      error <= end_error;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && end_seen && watermark >= length) begin
      drain_length <= length;
      drain_error <= error;
    end
  end

  // Model rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(end_valid && (state != RUN || end_seen))) else $error("record end outside pass two");
      assert (!(drain_done && state != DRAIN)) else $error("drain done without a drain");
      assert (!(start && watermark != '0)) else $error("record started before the watermark was cleared");
      assert (!(state == RUN && watermark_next < watermark)) else $error("watermark moved back from %0d to %0d", watermark, watermark_next);
      assert (!(state == RUN && watermark > length && end_seen)) else $error("watermark %0d passed the record length %0d", watermark, length);
      assert (!(state == DRAIN && lane_low != LOW_NONE)) else $error("lane busy during the drain");
    end
  end

endmodule
