// Copy engine of the lane, one op at a time.
// When it is free it takes the deferred head if its need is below the watermark, else the FIFO head if it
// can execute, else it moves the FIFO head into the deferred queue if there is room. Source granules are
// read through the crossbar on slot 0 and slot 1, the assembled granule goes to writer 0 for ops from the
// FIFO and to writer 1 for retried ops.
module dcmp_lane_copy_engine
  import dcmp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [OFFSET_W-1:0]        frontier,

  // queue heads
  input  logic                       fifo_valid,
  input  logic [ENTRY_W-1:0]         fifo_entry,
  output logic                       fifo_pop,
  input  logic                       retry_valid,
  input  logic [ENTRY_W-1:0]         retry_entry,
  input  logic                       retry_full,
  output logic                       retry_pop,
  output logic                       defer_push,
  output logic                       defer_event,

  // source reads
  output logic                       read_valid,
  output logic [GRANULE_W-1:0]       read_granule,
  output logic                       read_slot,
  input  logic [1:0]                 response_valid,
  input  logic [63:0]                response_data0,
  input  logic [63:0]                response_data1,

  // hand-off to the writers
  input  logic [1:0]                 writer_idle,
  output logic [1:0]                 handoff,
  output logic [LOCAL_INDEX_W-1:0]   out_index,
  output logic [7:0]                 out_mask,
  output logic [63:0]                out_word,
  output logic [OP_LOW_W-1:0]        out_low,

  // report
  output logic                       busy,
  output logic [OP_LOW_W-1:0]        low
);

  // selection
  logic retry_ready;
  logic fifo_ready;
  logic take_retry;
  logic take_fifo;
  logic take;
  logic [ENTRY_W-1:0] selected;
  logic [1:0] selected_want;

  assign retry_ready = retry_valid && retry_entry[ENTRY_NEED_LSB +: OFFSET_W] <= frontier;
  assign fifo_ready = fifo_valid && fifo_entry[ENTRY_NEED_LSB +: OFFSET_W] <= frontier;
  assign take_retry = !busy && retry_ready;
  assign take_fifo = !busy && !retry_ready && fifo_ready;
  assign defer_push = !busy && !retry_ready && fifo_valid && !fifo_ready && !retry_full;
  assign take = take_retry || take_fifo;
  assign fifo_pop = take_fifo || defer_push;
  assign retry_pop = take_retry;
  assign selected = take_retry ? retry_entry : fifo_entry;
  assign selected_want = selected[ENTRY_WANT_LSB +: 2];

  // Both heads are decoded in parallel and the selected byte sources are registered with the op. This keeps
  // the phase rule out of the cycle that merges response bytes into the word.
  logic [7:0]  fifo_byte_read;
  logic [7:0]  fifo_byte_above;
  logic [23:0] fifo_byte_source;
  logic [7:0]  retry_byte_read;
  logic [7:0]  retry_byte_above;
  logic [23:0] retry_byte_source;

  dcmp_lane_op_decode u_fifo_decode (
    .granule      (fifo_entry[OP_GRANULE_LSB +: GRANULE_W]),
    .mask         (fifo_entry[OP_MASK_LSB +: 8]),
    .copy_mask    (fifo_entry[OP_COPY_MASK_LSB +: 8]),
    .seed_base    (fifo_entry[OP_SEED_BASE_LSB +: BYTE_ADDR_W]),
    .seed_len     (fifo_entry[OP_SEED_LEN_LSB +: 3]),
    .phase        (fifo_entry[OP_PHASE_LSB +: 3]),
    .low_position (),
    .op_low       (),
    .offset_read  (),
    .reads_below  (),
    .reads_above  (),
    .byte_copy    (),
    .byte_read    (fifo_byte_read),
    .byte_above   (fifo_byte_above),
    .byte_source  (fifo_byte_source)
  );

  dcmp_lane_op_decode u_retry_decode (
    .granule      (retry_entry[OP_GRANULE_LSB +: GRANULE_W]),
    .mask         (retry_entry[OP_MASK_LSB +: 8]),
    .copy_mask    (retry_entry[OP_COPY_MASK_LSB +: 8]),
    .seed_base    (retry_entry[OP_SEED_BASE_LSB +: BYTE_ADDR_W]),
    .seed_len     (retry_entry[OP_SEED_LEN_LSB +: 3]),
    .phase        (retry_entry[OP_PHASE_LSB +: 3]),
    .low_position (),
    .op_low       (),
    .offset_read  (),
    .reads_below  (),
    .reads_above  (),
    .byte_copy    (),
    .byte_read    (retry_byte_read),
    .byte_above   (retry_byte_above),
    .byte_source  (retry_byte_source)
  );

  // op register, without the data, which starts the assembled word
  logic [GRANULE_W-1:0]   granule;
  logic [7:0]             mask;
  logic [2:0]             low_position;
  logic [GRANULE_W-1:0]   first_read;
  logic [7:0]             byte_copy;
  logic [7:0]             byte_read;
  logic [7:0]             byte_slot;
  logic [23:0]            byte_source;
  logic                   entry_clk;

  dcmp_clock_gate u_entry_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    granule <= selected[OP_GRANULE_LSB +: GRANULE_W];
    mask <= selected[OP_MASK_LSB +: 8];
    low_position <= selected[ENTRY_LOW_LSB +: 3];
    first_read <= selected[ENTRY_READ_LSB +: GRANULE_W];
    byte_copy <= selected[OP_COPY_MASK_LSB +: 8];
    byte_read <= take_retry ? retry_byte_read : fifo_byte_read;
    // A byte from the higher seed granule comes on slot 1 only when the lower one is read too
    byte_slot <= (take_retry ? retry_byte_above : fifo_byte_above) & {8{selected_want[1]}};
    byte_source <= take_retry ? retry_byte_source : fifo_byte_source;
  end

  assign low = {granule, low_position};

  // control and read requests
  logic       retried;
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic       second_read;
  logic       finish;

  assign pending_next = pending & ~response_valid;
  assign finish = busy && pending_next == 2'b00 && writer_idle[retried];
  assign handoff[0] = finish && !retried;
  assign handoff[1] = finish && retried;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      retried <= 1'b0;
      pending <= 2'b00;
      second_read <= 1'b0;
      read_valid <= 1'b0;
      defer_event <= 1'b0;
    end else begin
      defer_event <= defer_push;
      if (take) begin
        busy <= 1'b1;
        retried <= take_retry;
        pending <= {selected_want[1], selected_want[0]};
      end else begin
        busy <= busy && !finish;
        pending <= pending_next;
      end
      second_read <= take && selected_want[1];
      read_valid <= take ? selected_want[0] : second_read;
    end
  end

  // Slot 0 is requested from the selection cycle itself and slot 1 one cycle later
  always_ff @(posedge clk) begin
    if (take) begin
      read_granule <= selected[ENTRY_READ_LSB +: GRANULE_W];
      read_slot <= 1'b0;
    end else begin
      read_granule <= first_read + 1'b1;
      read_slot <= 1'b1;
    end
  end

  // byte assembly
  logic [63:0] word;
  logic [63:0] word_next;
  logic        word_clk;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [2:0] source;

      source = byte_source[3*p +: 3];
      word_next[8*p +: 8] = word[8*p +: 8];
      if (byte_copy[p] && !byte_read[p]) begin
        word_next[8*p +: 8] = word[8*source +: 8];
      end else if (byte_read[p] && !byte_slot[p] && response_valid[0]) begin
        word_next[8*p +: 8] = response_data0[8*source +: 8];
      end else if (byte_read[p] && byte_slot[p] && response_valid[1]) begin
        word_next[8*p +: 8] = response_data1[8*source +: 8];
      end
    end
  end

  // The word starts as the op's data, whose literal bytes never change, so an own-literal copy byte
  // reads its seed from the word itself.
  dcmp_clock_gate u_word_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (take || (busy && |response_valid)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (take) begin
      word <= selected[OP_DATA_LSB +: 64];
    end else begin
      word <= word_next;
    end
  end

  // hand-off
  assign out_index = granule[GRANULE_W-1:2];
  assign out_mask = mask;
  assign out_word = word_next;
  assign out_low = low;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((response_valid & ~pending) == 2'b00) else $error("lane read response on a slot with nothing outstanding");
      assert (!(take && !selected_want[0] && selected_want[1])) else $error("lane op wants slot 1 without slot 0");
    end
  end

endmodule
