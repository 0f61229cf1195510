package dcmp_pkg;

  // sizing
  localparam int DEFER_DEPTH = 16;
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

  // lane drain port, input register to output register
  localparam int LANE_DRAIN_LATENCY = 2;

  // token kinds
  localparam logic [1:0] TOKEN_LITERAL = 2'd0;
  localparam logic [1:0] TOKEN_MATCH = 2'd1;
  localparam logic [1:0] TOKEN_END = 2'd2;
  localparam logic [1:0] TOKEN_ERROR = 2'd3;

  // token fields
  localparam int TOKEN_W = 64;
  localparam int TOKEN_KIND_LSB = 62;
  localparam int TOKEN_OFFSET_LSB = 46;
  localparam int TOKEN_COUNT_LSB = 32;
  localparam int TOKEN_BYTES_LSB = 0;
  localparam int TOKEN_LENGTH_LSB = 16;
  localparam int TOKEN_DISTANCE_LSB = 0;
  localparam int TOKEN_STATUS_LSB = 0;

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

endpackage
