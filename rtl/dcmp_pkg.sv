package dcmp_pkg;

  // sizing
  localparam int DEFER_DEPTH = 12;
  localparam int DEFER_COUNT_W = $clog2(DEFER_DEPTH + 1);

  // record and address widths
  localparam int OFFSET_W = 16;
  localparam int BYTE_ADDR_W = 15;
  localparam int GRANULE_W = 12;
  localparam int LOCAL_INDEX_W = 10;
  localparam int BANK_WORD_W = 8;
  localparam logic [OFFSET_W-1:0] RECORD_MAX_BYTES = 16'h8000;
  localparam logic [OFFSET_W-1:0] LOW_NONE = 16'hffff;

  // credit windows between levels, in transfers
  localparam int IN_CREDIT_WINDOW = 8;
  localparam int TOKEN_CREDIT_WINDOW = 8;
  localparam int OP_CREDIT_WINDOW = 8;
  localparam int OP_FIFO_DEPTH = 16;

  // token kinds
  localparam logic [1:0] TOKEN_LITERAL = 2'd0;
  localparam logic [1:0] TOKEN_MATCH = 2'd1;
  localparam logic [1:0] TOKEN_END = 2'd2;
  localparam logic [1:0] TOKEN_ERROR = 2'd3;

  // token fields
  localparam int TOKEN_W = 64;
  localparam int TOKEN_KIND_LSB = 62;
  localparam int TOKEN_COUNT_LSB = 32;
  localparam int TOKEN_LENGTH_LSB = 16;
  localparam int TOKEN_DISTANCE_LSB = 0;

  // decoding errors, carried by TOKEN_ERROR and held in ERROR_INFO
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_BLOCK_TYPE = 4'd1;
  localparam logic [3:0] ERR_STORED_LENGTH = 4'd2;
  localparam logic [3:0] ERR_CODE_LENGTHS = 4'd3;
  localparam logic [3:0] ERR_SYMBOL = 4'd4;
  localparam logic [3:0] ERR_DISTANCE = 4'd5;
  localparam logic [3:0] ERR_OVERSIZE = 4'd6;
  localparam logic [3:0] ERR_TRUNCATED = 4'd7;

  // granule op fields
  localparam int OP_W = 113;
  localparam int OP_GRANULE_LSB = 101;
  localparam int OP_MASK_LSB = 93;
  localparam int OP_COPY_MASK_LSB = 85;
  localparam int OP_DATA_LSB = 21;
  localparam int OP_SEED_BASE_LSB = 6;
  localparam int OP_SEED_LEN_LSB = 3;
  localparam int OP_PHASE_LSB = 0;

  // remote read tags: requester lane and slot
  localparam int READ_TAG_W = 3;

  // scan chains
  localparam int PARTITION_CHAINS = 4;
  localparam int ENGINE_CHAINS = 24;

  // decoder partition
  localparam int IN_FIFO_DEPTH = 16;
  localparam int CODE_LENGTHS_MAX = 316;
  localparam int HEADER_CYCLE_BUDGET = 1500;
  localparam int HALF_TOKENS = 512;
  localparam int RECORD_TAG_W = 3;
  localparam int ITEM_W = RECORD_TAG_W + 37;
  localparam logic [1:0] HEADER_STORED = 2'd0;
  localparam logic [1:0] HEADER_TABLES = 2'd1;
  localparam logic [1:0] HEADER_ERROR = 2'd2;
  localparam logic [1:0] ENTRY_LITERAL = 2'd0;
  localparam logic [1:0] ENTRY_LENGTH = 2'd1;
  localparam logic [1:0] ENTRY_END = 2'd2;
  localparam logic [1:0] ENTRY_INVALID = 2'd3;

  // top level
  localparam logic [31:0] ENGINE_ID = 32'h44430100;
  localparam int INPUT_BUFFER_DEPTH = 4;
  localparam int TOKEN_BUFFER_DEPTH = 12;
  localparam int TOKEN_ITEM_W = 2 + 35;
  localparam int OUTPUT_BUFFER_DEPTH = 4;
  localparam int LANE_REPORT_LATENCY = 2;
  localparam int FRONTIER_DELAY = LANE_REPORT_LATENCY + 4;
  localparam int STATUS_STAGES = 3;

  // copy lane
  localparam int LANE_BANKS = 4;
  localparam int OP_LOW_W = BYTE_ADDR_W;
  localparam int SERVE_QUEUE_DEPTH = 8;
  localparam int OP_READY_LIMIT = OP_FIFO_DEPTH - OP_CREDIT_WINDOW - 3;

  // queue entry of the lane: the op, then what the lane derives from it on arrival
  localparam int ENTRY_LOW_LSB = OP_W;
  localparam int ENTRY_NEED_LSB = ENTRY_LOW_LSB + 3;
  localparam int ENTRY_WANT_LSB = ENTRY_NEED_LSB + OFFSET_W;
  localparam int ENTRY_READ_LSB = ENTRY_WANT_LSB + 2;
  localparam int ENTRY_W = ENTRY_READ_LSB + GRANULE_W;

endpackage
