module dcmp_engine
  import dcmp_pkg::*;
(
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  // compressed stream
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // decompressed stream
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // configuration and status
  input  logic [7:0]   s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,

  // scan
  input  logic                      scan_en,
  input  logic [ENGINE_CHAINS-1:0]  scan_in,
  output logic [ENGINE_CHAINS-1:0]  scan_out
);

  localparam int LANES = 4;
  localparam int ITEM_BITS = TOKEN_ITEM_W;

  // Reset synchronizers
  logic core_rst_n;
  logic axil_reset_n;
  logic partition_rst_n;

  dcmp_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  dcmp_sync u_axil_reset_sync (
    .clk (axil_clk),
    .d   (axil_rst_n),
    .q   (axil_reset_n)
  );

  // Partition reset, one register after the synchronizer
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // Configuration and status
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [2:0]  request_data;
  logic        request_strobe;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        enable;
  logic        record_started;
  logic        decoder_busy;

  logic                     status_packet_valid;
  logic [OFFSET_W-1:0]      status_packet_length;
  logic [3:0]               status_packet_error;
  logic                     status_deferrals_valid;
  logic [2:0]               status_deferrals;
  logic [DEFER_COUNT_W-1:0] status_defer_max;
  logic                     status_drain_active;

  dcmp_axil_slave u_axil_slave (
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_reset_n),
    .core_rst_n       (core_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  dcmp_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .record_started   (record_started),
    .packet_valid     (status_packet_valid),
    .packet_error     (status_packet_error),
    .packet_length    (status_packet_length),
    .deferral_count   (status_deferrals_valid ? status_deferrals : 3'd0),
    .defer_max        (status_defer_max),
    .decoder_busy     (decoder_busy),
    .drain_active     (status_drain_active),
    .enable           (enable),
    .irq              (irq)
  );

  // Compressed stream into the decoder
  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_last;
  logic        in_ready;

  dcmp_input_port u_input_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_keep        (in_keep),
    .in_last        (in_last),
    .in_ready       (in_ready),
    .record_started (record_started)
  );

  logic               token_valid;
  logic [TOKEN_W-1:0] token_data;
  logic               token_ready;

  dcmp_decoder u_decoder (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: PARTITION_CHAINS]),
    .scan_out    (scan_out[0 +: PARTITION_CHAINS]),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_last     (in_last),
    .in_ready    (in_ready),
    .token_valid (token_valid),
    .token_data  (token_data),
    .token_ready (token_ready),
    .busy        (decoder_busy)
  );

  // Tokens into the dispatcher
  logic                 item_valid;
  logic [ITEM_BITS-1:0] item;
  logic                 item_take;

  dcmp_token_buffer u_token_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .token_valid (token_valid),
    .token_data  (token_data),
    .token_ready (token_ready),
    .item_valid  (item_valid),
    .item        (item),
    .item_take   (item_take)
  );

  logic [LANES-1:0]        dispatch_valid;
  logic [LANES*OP_W-1:0]   dispatch_op;
  logic [LANES-1:0]        dispatch_ready;
  logic                    frontier_epoch;
  logic [OFFSET_W-1:0]     frontier;
  logic                    dispatch_end_valid;
  logic [OFFSET_W-1:0]     dispatch_end_length;
  logic [3:0]              dispatch_end_error;
  logic                    dispatch_start;

  dcmp_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .item_valid     (item_valid),
    .item           (item),
    .item_take      (item_take),
    .start          (dispatch_start),
    .op_valid       (dispatch_valid),
    .op_data        (dispatch_op),
    .op_ready       (dispatch_ready),
    .frontier_epoch (frontier_epoch),
    .frontier       (frontier),
    .end_valid      (dispatch_end_valid),
    .end_length     (dispatch_end_length),
    .end_error      (dispatch_end_error)
  );

  // Band stages between the dispatcher at the west end and the hub
  logic [LANES-1:0]        lane_op_valid;
  logic [LANES*OP_W-1:0]   lane_op_data;
  logic [LANES-1:0]        lane_op_ready;
  logic [LANES-1:0]        lane_op_ready_band;
  logic                    hub_frontier_valid;
  logic                    hub_frontier_epoch;
  logic [OFFSET_W-1:0]     hub_frontier;
  logic                    hub_end_valid;
  logic [OFFSET_W-1:0]     hub_end_length;
  logic [3:0]              hub_end_error;
  logic                    hub_start;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_op_band
    dcmp_band_stage #(
      .WIDTH (OP_W)
    ) u_op_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .valid_in  (dispatch_valid[lane]),
      .data_in   (dispatch_op[lane*OP_W +: OP_W]),
      .valid_out (lane_op_valid[lane]),
      .data_out  (lane_op_data[lane*OP_W +: OP_W])
    );
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_op_ready_band <= '0;
    end else begin
      lane_op_ready_band <= lane_op_ready;
    end
  end

  assign dispatch_ready = lane_op_ready_band;

  dcmp_band_stage #(
    .WIDTH (1 + OFFSET_W)
  ) u_frontier_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (1'b1),
    .data_in   ({frontier_epoch, frontier}),
    .valid_out (hub_frontier_valid),
    .data_out  ({hub_frontier_epoch, hub_frontier})
  );

  dcmp_band_stage #(
    .WIDTH (OFFSET_W + 4)
  ) u_end_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (dispatch_end_valid),
    .data_in   ({dispatch_end_length, dispatch_end_error}),
    .valid_out (hub_end_valid),
    .data_out  ({hub_end_length, hub_end_error})
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dispatch_start <= 1'b0;
    end else begin
      dispatch_start <= hub_start;
    end
  end

  // Copy lanes
  logic [OFFSET_W-1:0]            watermark;
  logic [LANES-1:0]               low_valid;
  logic [LANES*OFFSET_W-1:0]      low_byte;
  logic [LANES-1:0]               read_valid;
  logic [LANES*GRANULE_W-1:0]     read_granule;
  logic [LANES-1:0]               read_slot;
  logic [LANES-1:0]               read_rvalid0;
  logic [LANES*64-1:0]            read_rdata0;
  logic [LANES-1:0]               read_rvalid1;
  logic [LANES*64-1:0]            read_rdata1;
  logic [LANES-1:0]               serve_valid;
  logic [LANES*LOCAL_INDEX_W-1:0] serve_index;
  logic [LANES*READ_TAG_W-1:0]    serve_tag;
  logic [LANES-1:0]               serve_rvalid;
  logic [LANES*READ_TAG_W-1:0]    serve_rtag;
  logic [LANES*64-1:0]            serve_rdata;
  logic                           lane_drain_valid;
  logic [LOCAL_INDEX_W-1:0]       lane_drain_index;
  logic [LANES-1:0]               drain_rvalid;
  logic [LANES*64-1:0]            drain_rdata;
  logic [LANES*DEFER_COUNT_W-1:0] defer_count;
  logic [LANES-1:0]               defer_event;

  dcmp_lane u_lane0 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PARTITION_CHAINS*1 +: PARTITION_CHAINS]),
    .scan_out     (scan_out[PARTITION_CHAINS*1 +: PARTITION_CHAINS]),
    .op_valid     (lane_op_valid[0]),
    .op_data      (lane_op_data[0*OP_W +: OP_W]),
    .op_ready     (lane_op_ready[0]),
    .frontier     (watermark),
    .low_valid    (low_valid[0]),
    .low_byte     (low_byte[0*OFFSET_W +: OFFSET_W]),
    .read_valid   (read_valid[0]),
    .read_granule (read_granule[0*GRANULE_W +: GRANULE_W]),
    .read_slot    (read_slot[0]),
    .read_rvalid0 (read_rvalid0[0]),
    .read_rdata0  (read_rdata0[0*64 +: 64]),
    .read_rvalid1 (read_rvalid1[0]),
    .read_rdata1  (read_rdata1[0*64 +: 64]),
    .serve_valid  (serve_valid[0]),
    .serve_index  (serve_index[0*LOCAL_INDEX_W +: LOCAL_INDEX_W]),
    .serve_tag    (serve_tag[0*READ_TAG_W +: READ_TAG_W]),
    .serve_rvalid (serve_rvalid[0]),
    .serve_rtag   (serve_rtag[0*READ_TAG_W +: READ_TAG_W]),
    .serve_rdata  (serve_rdata[0*64 +: 64]),
    .drain_valid  (lane_drain_valid),
    .drain_index  (lane_drain_index),
    .drain_rvalid (drain_rvalid[0]),
    .drain_rdata  (drain_rdata[0*64 +: 64]),
    .defer_count  (defer_count[0*DEFER_COUNT_W +: DEFER_COUNT_W]),
    .defer_event  (defer_event[0])
  );

  dcmp_lane u_lane1 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PARTITION_CHAINS*2 +: PARTITION_CHAINS]),
    .scan_out     (scan_out[PARTITION_CHAINS*2 +: PARTITION_CHAINS]),
    .op_valid     (lane_op_valid[1]),
    .op_data      (lane_op_data[1*OP_W +: OP_W]),
    .op_ready     (lane_op_ready[1]),
    .frontier     (watermark),
    .low_valid    (low_valid[1]),
    .low_byte     (low_byte[1*OFFSET_W +: OFFSET_W]),
    .read_valid   (read_valid[1]),
    .read_granule (read_granule[1*GRANULE_W +: GRANULE_W]),
    .read_slot    (read_slot[1]),
    .read_rvalid0 (read_rvalid0[1]),
    .read_rdata0  (read_rdata0[1*64 +: 64]),
    .read_rvalid1 (read_rvalid1[1]),
    .read_rdata1  (read_rdata1[1*64 +: 64]),
    .serve_valid  (serve_valid[1]),
    .serve_index  (serve_index[1*LOCAL_INDEX_W +: LOCAL_INDEX_W]),
    .serve_tag    (serve_tag[1*READ_TAG_W +: READ_TAG_W]),
    .serve_rvalid (serve_rvalid[1]),
    .serve_rtag   (serve_rtag[1*READ_TAG_W +: READ_TAG_W]),
    .serve_rdata  (serve_rdata[1*64 +: 64]),
    .drain_valid  (lane_drain_valid),
    .drain_index  (lane_drain_index),
    .drain_rvalid (drain_rvalid[1]),
    .drain_rdata  (drain_rdata[1*64 +: 64]),
    .defer_count  (defer_count[1*DEFER_COUNT_W +: DEFER_COUNT_W]),
    .defer_event  (defer_event[1])
  );

  dcmp_lane u_lane2 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PARTITION_CHAINS*3 +: PARTITION_CHAINS]),
    .scan_out     (scan_out[PARTITION_CHAINS*3 +: PARTITION_CHAINS]),
    .op_valid     (lane_op_valid[2]),
    .op_data      (lane_op_data[2*OP_W +: OP_W]),
    .op_ready     (lane_op_ready[2]),
    .frontier     (watermark),
    .low_valid    (low_valid[2]),
    .low_byte     (low_byte[2*OFFSET_W +: OFFSET_W]),
    .read_valid   (read_valid[2]),
    .read_granule (read_granule[2*GRANULE_W +: GRANULE_W]),
    .read_slot    (read_slot[2]),
    .read_rvalid0 (read_rvalid0[2]),
    .read_rdata0  (read_rdata0[2*64 +: 64]),
    .read_rvalid1 (read_rvalid1[2]),
    .read_rdata1  (read_rdata1[2*64 +: 64]),
    .serve_valid  (serve_valid[2]),
    .serve_index  (serve_index[2*LOCAL_INDEX_W +: LOCAL_INDEX_W]),
    .serve_tag    (serve_tag[2*READ_TAG_W +: READ_TAG_W]),
    .serve_rvalid (serve_rvalid[2]),
    .serve_rtag   (serve_rtag[2*READ_TAG_W +: READ_TAG_W]),
    .serve_rdata  (serve_rdata[2*64 +: 64]),
    .drain_valid  (lane_drain_valid),
    .drain_index  (lane_drain_index),
    .drain_rvalid (drain_rvalid[2]),
    .drain_rdata  (drain_rdata[2*64 +: 64]),
    .defer_count  (defer_count[2*DEFER_COUNT_W +: DEFER_COUNT_W]),
    .defer_event  (defer_event[2])
  );

  dcmp_lane u_lane3 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PARTITION_CHAINS*4 +: PARTITION_CHAINS]),
    .scan_out     (scan_out[PARTITION_CHAINS*4 +: PARTITION_CHAINS]),
    .op_valid     (lane_op_valid[3]),
    .op_data      (lane_op_data[3*OP_W +: OP_W]),
    .op_ready     (lane_op_ready[3]),
    .frontier     (watermark),
    .low_valid    (low_valid[3]),
    .low_byte     (low_byte[3*OFFSET_W +: OFFSET_W]),
    .read_valid   (read_valid[3]),
    .read_granule (read_granule[3*GRANULE_W +: GRANULE_W]),
    .read_slot    (read_slot[3]),
    .read_rvalid0 (read_rvalid0[3]),
    .read_rdata0  (read_rdata0[3*64 +: 64]),
    .read_rvalid1 (read_rvalid1[3]),
    .read_rdata1  (read_rdata1[3*64 +: 64]),
    .serve_valid  (serve_valid[3]),
    .serve_index  (serve_index[3*LOCAL_INDEX_W +: LOCAL_INDEX_W]),
    .serve_tag    (serve_tag[3*READ_TAG_W +: READ_TAG_W]),
    .serve_rvalid (serve_rvalid[3]),
    .serve_rtag   (serve_rtag[3*READ_TAG_W +: READ_TAG_W]),
    .serve_rdata  (serve_rdata[3*64 +: 64]),
    .drain_valid  (lane_drain_valid),
    .drain_index  (lane_drain_index),
    .drain_rvalid (drain_rvalid[3]),
    .drain_rdata  (drain_rdata[3*64 +: 64]),
    .defer_count  (defer_count[3*DEFER_COUNT_W +: DEFER_COUNT_W]),
    .defer_event  (defer_event[3])
  );

  // Round control and crossbar at the hub
  logic                hub_drain_start;
  logic [OFFSET_W-1:0] hub_drain_length;
  logic [3:0]          hub_drain_error;
  logic                hub_drain_done;

  dcmp_round_control u_round_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frontier_valid (hub_frontier_valid),
    .frontier_epoch (hub_frontier_epoch),
    .frontier       (hub_frontier),
    .end_valid      (hub_end_valid),
    .end_length     (hub_end_length),
    .end_error      (hub_end_error),
    .low_valid      (low_valid),
    .low_byte       (low_byte),
    .watermark      (watermark),
    .start          (hub_start),
    .drain_start    (hub_drain_start),
    .drain_length   (hub_drain_length),
    .drain_error    (hub_drain_error),
    .drain_done     (hub_drain_done)
  );

  dcmp_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read_valid   (read_valid),
    .read_granule (read_granule),
    .read_slot    (read_slot),
    .read_rvalid0 (read_rvalid0),
    .read_rdata0  (read_rdata0),
    .read_rvalid1 (read_rvalid1),
    .read_rdata1  (read_rdata1),
    .serve_valid  (serve_valid),
    .serve_index  (serve_index),
    .serve_tag    (serve_tag),
    .serve_rvalid (serve_rvalid),
    .serve_rtag   (serve_rtag),
    .serve_rdata  (serve_rdata)
  );

  // Band stages between the hub and the drain at the east end
  logic                     drain_start;
  logic [OFFSET_W-1:0]      drain_length;
  logic [3:0]               drain_error;
  logic                     drain_done;
  logic                     drain_read_valid;
  logic [LOCAL_INDEX_W-1:0] drain_read_index;
  logic                     drain_return_valid;
  logic [LANES*64-1:0]      drain_return_data;

  dcmp_band_stage #(
    .WIDTH (OFFSET_W + 4)
  ) u_drain_start_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (hub_drain_start),
    .data_in   ({hub_drain_length, hub_drain_error}),
    .valid_out (drain_start),
    .data_out  ({drain_length, drain_error})
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hub_drain_done <= 1'b0;
    end else begin
      hub_drain_done <= drain_done;
    end
  end

  dcmp_band_stage #(
    .WIDTH (LOCAL_INDEX_W)
  ) u_drain_read_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (drain_read_valid),
    .data_in   (drain_read_index),
    .valid_out (lane_drain_valid),
    .data_out  (lane_drain_index)
  );

  dcmp_band_stage #(
    .WIDTH (LANES * 64)
  ) u_drain_return_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (drain_rvalid[0]),
    .data_in   (drain_rdata),
    .valid_out (drain_return_valid),
    .data_out  (drain_return_data)
  );

  // The lanes answer drain reads in lockstep, so lane 0 stands for all four
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (drain_rvalid == '0 || drain_rvalid == '1) else $error("drain returns out of step");
    end
  end

  // Output drain and port
  logic         head_valid;
  logic [255:0] head_data;
  logic [5:0]   head_count;
  logic         head_last;
  logic         head_pop;
  logic         last_sent;

  logic                packet_valid;
  logic [OFFSET_W-1:0] packet_length;
  logic [3:0]          packet_error;
  logic                drain_active;

  dcmp_drain u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start_valid   (drain_start),
    .start_length  (drain_length),
    .start_error   (drain_error),
    .done          (drain_done),
    .read_valid    (drain_read_valid),
    .read_index    (drain_read_index),
    .return_valid  (drain_return_valid),
    .return_data   (drain_return_data),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_count    (head_count),
    .head_last     (head_last),
    .head_pop      (head_pop),
    .last_sent     (last_sent),
    .packet_valid  (packet_valid),
    .packet_length (packet_length),
    .packet_error  (packet_error),
    .active        (drain_active)
  );

  dcmp_output_port u_output_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_count    (head_count),
    .head_last     (head_last),
    .head_pop      (head_pop),
    .last_sent     (last_sent),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Lane statistics, gathered at the hub
  logic [LANES-1:0]         defer_event_q;
  logic [LANES*DEFER_COUNT_W-1:0] defer_count_q;
  logic [2:0]               deferrals;
  logic [DEFER_COUNT_W-1:0] defer_max_low;
  logic [DEFER_COUNT_W-1:0] defer_max_high;
  logic [DEFER_COUNT_W-1:0] defer_max;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      defer_event_q <= '0;
      defer_count_q <= '0;
      deferrals <= '0;
      defer_max_low <= '0;
      defer_max_high <= '0;
      defer_max <= '0;
    end else begin
      defer_event_q <= defer_event;
      defer_count_q <= defer_count;
      deferrals <= 3'(defer_event_q[0]) + 3'(defer_event_q[1]) + 3'(defer_event_q[2]) + 3'(defer_event_q[3]);
      defer_max_low <= (defer_count_q[0 +: DEFER_COUNT_W] > defer_count_q[DEFER_COUNT_W +: DEFER_COUNT_W])
                       ? defer_count_q[0 +: DEFER_COUNT_W] : defer_count_q[DEFER_COUNT_W +: DEFER_COUNT_W];
      defer_max_high <= (defer_count_q[2*DEFER_COUNT_W +: DEFER_COUNT_W] > defer_count_q[3*DEFER_COUNT_W +: DEFER_COUNT_W])
                        ? defer_count_q[2*DEFER_COUNT_W +: DEFER_COUNT_W] : defer_count_q[3*DEFER_COUNT_W +: DEFER_COUNT_W];
      defer_max <= (defer_max_low > defer_max_high) ? defer_max_low : defer_max_high;
    end
  end

  // Status buses to the registers in the north-west corner
  logic [DEFER_COUNT_W-1:0] status_defer_max_data;
  logic                     status_defer_max_valid;

  dcmp_band_stage #(
    .WIDTH  (OFFSET_W + 4),
    .STAGES (STATUS_STAGES)
  ) u_packet_status (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (packet_valid),
    .data_in   ({packet_length, packet_error}),
    .valid_out (status_packet_valid),
    .data_out  ({status_packet_length, status_packet_error})
  );

  logic status_drain_valid;
  logic status_drain_data;

  dcmp_band_stage #(
    .WIDTH  (1),
    .STAGES (STATUS_STAGES)
  ) u_drain_status (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (1'b1),
    .data_in   (drain_active),
    .valid_out (status_drain_valid),
    .data_out  (status_drain_data)
  );

  assign status_drain_active = status_drain_valid && status_drain_data;

  dcmp_band_stage #(
    .WIDTH  (3 + DEFER_COUNT_W),
    .STAGES (STATUS_STAGES - 1)
  ) u_lane_status (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (1'b1),
    .data_in   ({deferrals, defer_max}),
    .valid_out (status_deferrals_valid),
    .data_out  ({status_deferrals, status_defer_max_data})
  );

  assign status_defer_max_valid = status_deferrals_valid;
  assign status_defer_max = status_defer_max_valid ? status_defer_max_data : '0;

  // The top's own chains are stitched by the scan stage
  assign scan_out[ENGINE_CHAINS-1:5*PARTITION_CHAINS] = scan_in[ENGINE_CHAINS-1:5*PARTITION_CHAINS];

endmodule
