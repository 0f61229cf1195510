// Bank writer: a whole granule is written at once, a partial one is read, merged and written back
module dcmp_lane_writer
  import dcmp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // op from the copy engine
  input  logic                             load,
  input  logic [LOCAL_INDEX_W-1:0]         load_index,
  input  logic [7:0]                       load_mask,
  input  logic [63:0]                      load_word,
  input  logic [OP_LOW_W-1:0]              load_low,

  // bank request
  output logic                             request,
  output logic                             write,
  output logic [LOCAL_INDEX_W-1:0]         index,
  output logic [63:0]                      data,
  input  logic                             grant,
  input  logic [LANE_BANKS-1:0][63:0]      bank_read_data,

  // read-modify-write interlock with the other writer
  input  logic                             other_merging,
  input  logic [LOCAL_INDEX_W-1:0]         other_index,
  output logic                             merging,

  output logic                             idle,
  output logic [OP_LOW_W-1:0]              low
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    MERGE
  } state_t;

  state_t      state;
  logic        partial;
  logic        fresh;
  logic [7:0]  mask;
  logic [63:0] stored;
  logic [63:0] merged;
  logic [63:0] bank_word;
  logic        blocked;
  logic        capture;
  logic        data_clk;

  assign idle = state == IDLE;
  assign merging = state == MERGE;
  assign capture = merging && fresh;

  // A partial granule must not read its word while the other writer holds that word between its read
  // and its write-back, or one of the two write-backs would carry a stale byte.
  assign blocked = partial && other_merging && other_index == index;
  assign request = (state == PENDING && !blocked) || merging;
  assign write = merging || !partial;

  // In the first merge cycle the word comes straight from the SRAM output
  assign bank_word = bank_read_data[index[1:0]];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      merged[8*p +: 8] = mask[p] ? stored[8*p +: 8] : bank_word[8*p +: 8];
    end
  end

  assign data = capture ? merged : stored;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fresh <= 1'b0;
    end else begin
      fresh <= 1'b0;
      case (state)
        IDLE: begin
          if (load) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (grant && partial) begin
            state <= MERGE;
            fresh <= 1'b1;
          end else if (grant) begin
            state <= IDLE;
          end
        end
        default: begin
          if (grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // op registers
  always_ff @(posedge clk) begin
    if (load) begin
      index <= load_index;
      mask <= load_mask;
      partial <= load_mask != 8'hff;
      low <= load_low;
    end
  end

  dcmp_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load || capture),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load) begin
      stored <= load_word;
    end else begin
      stored <= merged;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && !idle)) else $error("lane writer loaded while busy");
      assert (!(grant && !request)) else $error("lane writer granted without a request");
    end
  end

endmodule
