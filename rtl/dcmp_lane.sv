module dcmp_lane
  import dcmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,

  // granule ops from the dispatcher
  input  logic                     op_valid,
  input  logic [OP_W-1:0]          op_data,
  output logic                     op_ready,

  // resolved watermark and oldest incomplete op
  input  logic [OFFSET_W-1:0]      frontier,
  output logic                     low_valid,
  output logic [OFFSET_W-1:0]      low_byte,

  // source reads issued by this lane
  output logic                     read_valid,
  output logic [GRANULE_W-1:0]     read_granule,
  output logic                     read_slot,
  input  logic                     read_rvalid0,
  input  logic [63:0]              read_rdata0,
  input  logic                     read_rvalid1,
  input  logic [63:0]              read_rdata1,

  // source reads served from this lane's banks
  input  logic                     serve_valid,
  input  logic [LOCAL_INDEX_W-1:0] serve_index,
  input  logic [READ_TAG_W-1:0]    serve_tag,
  output logic                     serve_rvalid,
  output logic [READ_TAG_W-1:0]    serve_rtag,
  output logic [63:0]              serve_rdata,

  // output drain
  input  logic                     drain_valid,
  input  logic [LOCAL_INDEX_W-1:0] drain_index,
  output logic                     drain_rvalid,
  output logic [63:0]              drain_rdata,

  // statistics
  output logic [DEFER_COUNT_W-1:0] defer_count,
  output logic                     defer_event
);

  // Every functional port is registered here. The lane runs from its own copy of the reset, one cycle
  // behind the pin.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched by the scan stage; until then the outputs stay low
  assign scan_out = '0;

  // op input register
  logic             op_in_valid;
  logic [OP_W-1:0]  op_in_data;
  logic             op_in_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_in_valid <= 1'b0;
    end else begin
      op_in_valid <= op_valid;
    end
  end

  dcmp_clock_gate u_op_in_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (op_in_clk)
  );

  always_ff @(posedge op_in_clk) begin
    op_in_data <= op_data;
  end

  // frontier, read response, serve and drain registers
  logic [OFFSET_W-1:0]      frontier_q;
  logic [1:0]               response_valid;
  logic [63:0]              response_data0;
  logic [63:0]              response_data1;
  logic                     serve_in_valid;
  logic [LOCAL_INDEX_W-1:0] serve_in_index;
  logic [READ_TAG_W-1:0]    serve_in_tag;
  logic                     drain_in_valid;
  logic [LOCAL_INDEX_W-1:0] drain_in_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frontier_q <= '0;
      response_valid <= 2'b00;
      serve_in_valid <= 1'b0;
      drain_in_valid <= 1'b0;
    end else begin
      frontier_q <= frontier;
      response_valid <= {read_rvalid1, read_rvalid0};
      serve_in_valid <= serve_valid;
      drain_in_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data0 <= read_rdata0;
    response_data1 <= read_rdata1;
    serve_in_index <= serve_index;
    serve_in_tag <= serve_tag;
    drain_in_index <= drain_index;
  end

  // op decode, first half: byte sources
  logic [2:0]           in_low_position;
  logic [OP_LOW_W-1:0]  in_low;
  logic [7:0]           in_offset_read;
  logic                 in_reads_below;
  logic                 in_reads_above;

  dcmp_lane_op_decode u_op_decode (
    .granule      (op_in_data[OP_GRANULE_LSB +: GRANULE_W]),
    .mask         (op_in_data[OP_MASK_LSB +: 8]),
    .copy_mask    (op_in_data[OP_COPY_MASK_LSB +: 8]),
    .seed_base    (op_in_data[OP_SEED_BASE_LSB +: BYTE_ADDR_W]),
    .seed_len     (op_in_data[OP_SEED_LEN_LSB +: 3]),
    .phase        (op_in_data[OP_PHASE_LSB +: 3]),
    .low_position (in_low_position),
    .op_low       (in_low),
    .offset_read  (in_offset_read),
    .reads_below  (in_reads_below),
    .reads_above  (in_reads_above),
    .byte_copy    (),
    .byte_read    (),
    .byte_above   (),
    .byte_source  ()
  );

  // The decode takes two cycles at 1.111 ns, so a decode register sits between the input register and
  // the FIFO. It never stalls, and op_ready counts it with the input register.
  logic                 decode_valid;
  logic [OP_W-1:0]      decode_op;
  logic [2:0]           decode_low_position;
  logic [7:0]           decode_offset_read;
  logic                 decode_reads_below;
  logic                 decode_reads_above;
  logic                 decode_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= op_in_valid;
    end
  end

  dcmp_clock_gate u_decode_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (op_in_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_op <= op_in_data;
    decode_low_position <= in_low_position;
    decode_offset_read <= in_offset_read;
    decode_reads_below <= in_reads_below;
    decode_reads_above <= in_reads_above;
  end

  // op decode, second half: need and read granules
  function automatic logic [2:0] last_set(logic [7:0] bits);
    last_set = 3'd0;
    for (int p = 0; p < 8; p++) begin
      if (bits[p]) begin
        last_set = 3'(p);
      end
    end
  endfunction

  logic [BYTE_ADDR_W-1:0] decode_seed_base;
  logic [OFFSET_W-1:0]    decode_need;
  logic [1:0]             decode_want;
  logic [GRANULE_W-1:0]   decode_read_granule;
  logic [OP_LOW_W-1:0]    decode_low;
  logic [ENTRY_W-1:0]     in_entry;

  assign decode_seed_base = decode_op[OP_SEED_BASE_LSB +: BYTE_ADDR_W];
  assign decode_want[0] = decode_reads_below || decode_reads_above;
  assign decode_want[1] = decode_reads_below && decode_reads_above;
  assign decode_read_granule = decode_seed_base[BYTE_ADDR_W-1:3] + GRANULE_W'(!decode_reads_below);
  assign decode_low = {decode_op[OP_GRANULE_LSB +: GRANULE_W], decode_low_position};

  always_comb begin
    if (decode_want[0]) begin
      decode_need = {1'b0, decode_seed_base} + OFFSET_W'(last_set(decode_offset_read)) + 1'b1;
    end else begin
      decode_need = '0;
    end
  end

  assign in_entry = {decode_read_granule, decode_want, decode_need, decode_low_position, decode_op};

  // op FIFO and deferred queue
  logic                        fifo_valid;
  logic [ENTRY_W-1:0]          fifo_entry;
  logic                        fifo_pop;
  logic [$clog2(OP_FIFO_DEPTH + 1)-1:0] fifo_count;
  logic                        retry_valid;
  logic [ENTRY_W-1:0]          retry_entry;
  logic                        retry_pop;
  logic                        retry_full;
  logic                        defer_push;

  dcmp_lane_op_queue #(
    .DEPTH (OP_FIFO_DEPTH)
  ) u_op_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (decode_valid),
    .push_data  (in_entry),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_entry),
    .count      (fifo_count),
    .full       ()
  );

  dcmp_lane_op_queue #(
    .DEPTH (DEFER_DEPTH)
  ) u_defer_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (defer_push),
    .push_data  (fifo_entry),
    .pop        (retry_pop),
    .head_valid (retry_valid),
    .head_data  (retry_entry),
    .count      (defer_count),
    .full       (retry_full)
  );

  // The input and decode registers always move on, so the FIFO alone keeps room for every op that the
  // credit window lets through.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= 32'(fifo_count) + 32'(op_in_valid) + 32'(decode_valid) <= OP_READY_LIMIT;
    end
  end

  // copy engine
  logic [1:0]               writer_idle;
  logic [1:0]               handoff;
  logic [LOCAL_INDEX_W-1:0] engine_index;
  logic [7:0]               engine_mask;
  logic [63:0]              engine_word;
  logic [OP_LOW_W-1:0]      engine_out_low;
  logic                     engine_busy;
  logic [OP_LOW_W-1:0]      engine_low;

  dcmp_lane_copy_engine u_engine (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .frontier       (frontier_q),
    .fifo_valid     (fifo_valid),
    .fifo_entry     (fifo_entry),
    .fifo_pop       (fifo_pop),
    .retry_valid    (retry_valid),
    .retry_entry    (retry_entry),
    .retry_full     (retry_full),
    .retry_pop      (retry_pop),
    .defer_push     (defer_push),
    .defer_event    (defer_event),
    .read_valid     (read_valid),
    .read_granule   (read_granule),
    .read_slot      (read_slot),
    .response_valid (response_valid),
    .response_data0 (response_data0),
    .response_data1 (response_data1),
    .writer_idle    (writer_idle),
    .handoff        (handoff),
    .out_index      (engine_index),
    .out_mask       (engine_mask),
    .out_word       (engine_word),
    .out_low        (engine_out_low),
    .busy           (engine_busy),
    .low            (engine_low)
  );

  // writers: 0 for ops taken from the FIFO, 1 for retried ops
  logic [1:0]                     writer_request;
  logic [1:0]                     writer_write;
  logic [LOCAL_INDEX_W-1:0]       writer_index [2];
  logic [63:0]                    writer_data [2];
  logic [1:0]                     writer_grant;
  logic [1:0]                     writer_merging;
  logic [OP_LOW_W-1:0]            writer_low [2];
  logic [LANE_BANKS-1:0][63:0]    bank_read_data;

  for (genvar w = 0; w < 2; w++) begin : g_writer
    dcmp_lane_writer u_writer (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .load           (handoff[w]),
      .load_index     (engine_index),
      .load_mask      (engine_mask),
      .load_word      (engine_word),
      .load_low       (engine_out_low),
      .request        (writer_request[w]),
      .write          (writer_write[w]),
      .index          (writer_index[w]),
      .data           (writer_data[w]),
      .grant          (writer_grant[w]),
      .bank_read_data (bank_read_data),
      .other_merging  (writer_merging[1-w]),
      .other_index    (writer_index[1-w]),
      .merging        (writer_merging[w]),
      .idle           (writer_idle[w]),
      .low            (writer_low[w])
    );
  end

  // serve queue
  logic                     serve_request_valid;
  logic [LOCAL_INDEX_W-1:0] serve_request_index;
  logic [READ_TAG_W-1:0]    serve_request_tag;
  logic                     serve_granted;
  logic                     serve_queue_empty;

  dcmp_lane_serve_queue u_serve_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (serve_in_valid),
    .in_index      (serve_in_index),
    .in_tag        (serve_in_tag),
    .request_valid (serve_request_valid),
    .request_index (serve_request_index),
    .request_tag   (serve_request_tag),
    .granted       (serve_granted),
    .empty         (serve_queue_empty)
  );

  // bank ports
  logic [LANE_BANKS-1:0] drain_grant;
  logic [LANE_BANKS-1:0] dispatch_grant;
  logic [LANE_BANKS-1:0] serve_grant;
  logic [LANE_BANKS-1:0] retry_grant;
  logic [LANE_BANKS-1:0] serve_blocked;

  for (genvar b = 0; b < LANE_BANKS; b++) begin : g_bank
    logic drain_request;
    logic dispatch_request;
    logic serve_request;
    logic retry_request;

    assign drain_request = drain_in_valid && drain_in_index[1:0] == 2'(b);
    assign dispatch_request = writer_request[0] && writer_index[0][1:0] == 2'(b);
    assign serve_request = serve_request_valid && serve_request_index[1:0] == 2'(b);
    assign retry_request = writer_request[1] && writer_index[1][1:0] == 2'(b);
    assign serve_blocked[b] = drain_request || dispatch_request;

    dcmp_lane_bank_port u_port (
      .clk              (clk),
      .rst_n            (reset_n),
      .drain_request    (drain_request),
      .drain_word       (drain_in_index[LOCAL_INDEX_W-1:2]),
      .dispatch_request (dispatch_request),
      .dispatch_write   (writer_write[0]),
      .dispatch_word    (writer_index[0][LOCAL_INDEX_W-1:2]),
      .dispatch_data    (writer_data[0]),
      .serve_request    (serve_request),
      .serve_word       (serve_request_index[LOCAL_INDEX_W-1:2]),
      .retry_request    (retry_request),
      .retry_write      (writer_write[1]),
      .retry_word       (writer_index[1][LOCAL_INDEX_W-1:2]),
      .retry_data       (writer_data[1]),
      .drain_grant      (drain_grant[b]),
      .dispatch_grant   (dispatch_grant[b]),
      .serve_grant      (serve_grant[b]),
      .retry_grant      (retry_grant[b]),
      .read_data        (bank_read_data[b])
    );
  end

  assign writer_grant[0] = |dispatch_grant;
  assign writer_grant[1] = |retry_grant;
  assign serve_granted = |serve_grant;

  // serve SRAM stage and response register
  logic                  serve_stage_valid;
  logic [1:0]            serve_stage_bank;
  logic [READ_TAG_W-1:0] serve_stage_tag;
  logic                  serve_out_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serve_stage_valid <= 1'b0;
      serve_rvalid <= 1'b0;
    end else begin
      serve_stage_valid <= serve_granted;
      serve_rvalid <= serve_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    serve_stage_bank <= serve_request_index[1:0];
    serve_stage_tag <= serve_request_tag;
    serve_rtag <= serve_stage_tag;
  end

  dcmp_clock_gate u_serve_out_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (serve_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (serve_out_clk)
  );

  always_ff @(posedge serve_out_clk) begin
    serve_rdata <= bank_read_data[serve_stage_bank];
  end

  // drain SRAM stage and response register
  logic       drain_stage_valid;
  logic [1:0] drain_stage_bank;
  logic       drain_out_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_stage_valid <= 1'b0;
      drain_rvalid <= 1'b0;
    end else begin
      drain_stage_valid <= drain_in_valid;
      drain_rvalid <= drain_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_stage_bank <= drain_in_index[1:0];
  end

  dcmp_clock_gate u_drain_out_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (drain_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_out_clk)
  );

  always_ff @(posedge drain_out_clk) begin
    drain_rdata <= bank_read_data[drain_stage_bank];
  end

  // report
  logic lane_empty;

  dcmp_lane_report u_report (
    .clk          (clk),
    .rst_n        (reset_n),
    .input_valid  (op_in_valid),
    .input_low    (in_low),
    .decode_valid (decode_valid),
    .decode_low   (decode_low),
    .fifo_valid   (fifo_valid),
    .fifo_low     ({fifo_entry[OP_GRANULE_LSB +: GRANULE_W], fifo_entry[ENTRY_LOW_LSB +: 3]}),
    .retry_valid  (retry_valid),
    .retry_low    ({retry_entry[OP_GRANULE_LSB +: GRANULE_W], retry_entry[ENTRY_LOW_LSB +: 3]}),
    .engine_valid (engine_busy),
    .engine_low   (engine_low),
    .writer_valid (~writer_idle),
    .writer_low0  (writer_low[0]),
    .writer_low1  (writer_low[1]),
    .empty        (lane_empty),
    .low_valid    (low_valid),
    .low_byte     (low_byte)
  );

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(writer_merging == 2'b11 && writer_index[0] == writer_index[1]))
        else $error("lane has two read-modify-writes of one word in flight");
      assert (!(serve_in_valid && serve_queue_empty && !serve_blocked[serve_in_index[1:0]]) || serve_granted)
        else $error("lane serve request delayed with its bank free");
      assert (!(drain_in_valid && !lane_empty)) else $error("lane drain read while the lane holds an op");
      assert (!drain_in_valid || drain_grant[drain_in_index[1:0]]) else $error("lane drain read not granted");
      assert (!(decode_valid && fifo_count == ($clog2(OP_FIFO_DEPTH + 1))'(OP_FIFO_DEPTH) && !fifo_pop))
        else $error("lane op FIFO overflow");
    end
  end

endmodule
