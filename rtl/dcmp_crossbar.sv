// Remote-read crossbar at the hub.
// A source read from lane r on slot s waits in the table of its owner lane under the tag {r, s},
// and each owner's table hands one waiting read a cycle to the owner's serve port in round-robin
// order. Answers are registered per owner and steered by their tag to the requester's port for that
// slot. A tag has at most one read outstanding, so no table overflows and no ready is needed.
module dcmp_crossbar
  import dcmp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // reads from the requesting lanes
  input  logic [3:0]                 read_valid,
  input  logic [4*GRANULE_W-1:0]     read_granule,
  input  logic [3:0]                 read_slot,
  output logic [3:0]                 read_rvalid0,
  output logic [4*64-1:0]            read_rdata0,
  output logic [3:0]                 read_rvalid1,
  output logic [4*64-1:0]            read_rdata1,

  // reads served by the owning lanes
  output logic [3:0]                 serve_valid,
  output logic [4*LOCAL_INDEX_W-1:0] serve_index,
  output logic [4*READ_TAG_W-1:0]    serve_tag,
  input  logic [3:0]                 serve_rvalid,
  input  logic [4*READ_TAG_W-1:0]    serve_rtag,
  input  logic [4*64-1:0]            serve_rdata
);

  localparam int LANES = 4;
  localparam int TAGS = 2 * LANES;

  // Requests by tag
  logic [TAGS-1:0]          arriving;
  logic [1:0]               arriving_owner [TAGS];
  logic [LOCAL_INDEX_W-1:0] index [TAGS];

  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      arriving[tag] = read_valid[tag/2] && (read_slot[tag/2] == tag[0]);
      arriving_owner[tag] = read_granule[(tag/2)*GRANULE_W +: 2];
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (arriving[tag]) begin
        index[tag] <= read_granule[(tag/2)*GRANULE_W + 2 +: LOCAL_INDEX_W];
      end
    end
  end

  // Owner tables and round-robin grant
  logic [TAGS-1:0]         waiting [LANES];
  logic [READ_TAG_W-1:0]   pointer [LANES];
  logic [READ_TAG_W-1:0]   grant [LANES];
  logic [TAGS-1:0]         granted [LANES];

  always_comb begin
    for (int owner = 0; owner < LANES; owner++) begin
      logic found;
      logic [READ_TAG_W-1:0] tag;
      found = 1'b0;
      grant[owner] = '0;
      for (int step = 0; step < TAGS; step++) begin
        tag = pointer[owner] + READ_TAG_W'(step);
        if (!found && waiting[owner][tag]) begin
          found = 1'b1;
          grant[owner] = tag;
        end
      end
      granted[owner] = found ? (TAGS'(1) << grant[owner]) : '0;
      serve_valid[owner] = found;
      serve_tag[owner*READ_TAG_W +: READ_TAG_W] = grant[owner];
      serve_index[owner*LOCAL_INDEX_W +: LOCAL_INDEX_W] = index[grant[owner]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int owner = 0; owner < LANES; owner++) begin
        waiting[owner] <= '0;
        pointer[owner] <= '0;
      end
    end else begin
      for (int owner = 0; owner < LANES; owner++) begin
        for (int tag = 0; tag < TAGS; tag++) begin
          if (arriving[tag] && arriving_owner[tag] == 2'(owner)) begin
            waiting[owner][tag] <= 1'b1;
          end else if (granted[owner][tag]) begin
            waiting[owner][tag] <= 1'b0;
          end
        end
        if (serve_valid[owner]) begin
          pointer[owner] <= grant[owner] + 1'b1;
        end
      end
    end
  end

  // Answers, registered per owner and steered by tag
  logic [LANES-1:0]      answer_valid;
  logic [READ_TAG_W-1:0] answer_tag [LANES];
  logic [63:0]           answer_data [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= serve_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    for (int owner = 0; owner < LANES; owner++) begin
      answer_tag[owner] <= serve_rtag[owner*READ_TAG_W +: READ_TAG_W];
      answer_data[owner] <= serve_rdata[owner*64 +: 64];
    end
  end

  logic [LANES-1:0] hit [TAGS];

  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      logic [63:0] data;
      data = '0;
      for (int owner = 0; owner < LANES; owner++) begin
        hit[tag][owner] = answer_valid[owner] && (answer_tag[owner] == READ_TAG_W'(tag));
        if (hit[tag][owner]) begin
          data = data | answer_data[owner];
        end
      end
      if (tag[0]) begin
        read_rvalid1[tag/2] = (hit[tag] != '0);
        read_rdata1[(tag/2)*64 +: 64] = data;
      end else begin
        read_rvalid0[tag/2] = (hit[tag] != '0);
        read_rdata0[(tag/2)*64 +: 64] = data;
      end
    end
  end

  // Protocol checks
  logic [TAGS-1:0]       outstanding;
  logic [LANES-1:0]      expect_valid;
  logic [READ_TAG_W-1:0] expect_tag [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      expect_valid <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (arriving[tag]) begin
          outstanding[tag] <= 1'b1;
        end else if (hit[tag] != '0) begin
          outstanding[tag] <= 1'b0;
        end
      end
      for (int owner = 0; owner < LANES; owner++) begin
        logic [TAGS-1:0] new_reads;
        for (int tag = 0; tag < TAGS; tag++) begin
          new_reads[tag] = arriving[tag] && arriving_owner[tag] == 2'(owner);
        end
        expect_valid[owner] <= ((waiting[owner] & ~granted[owner]) == '0) && (new_reads != '0)
                               && ((new_reads & (new_reads - 1'b1)) == '0);
        for (int tag = 0; tag < TAGS; tag++) begin
          if (new_reads[tag]) begin
            expect_tag[owner] <= READ_TAG_W'(tag);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int owner = 0; owner < LANES; owner++) begin
        assert (!expect_valid[owner] || (serve_valid[owner] && grant[owner] == expect_tag[owner]))
          else $error("read for owner %0d not forwarded in the cycle after it arrived", owner);
      end
      for (int tag = 0; tag < TAGS; tag++) begin
        assert ((hit[tag] & (hit[tag] - 1'b1)) == '0) else $error("two answers for requester %0d slot %0d", tag / 2, tag % 2);
        assert (!(arriving[tag] && outstanding[tag])) else $error("second read outstanding on requester %0d slot %0d", tag / 2, tag % 2);
        assert (!(hit[tag] != '0 && !outstanding[tag])) else $error("answer for requester %0d slot %0d without a read", tag / 2, tag % 2);
      end
    end
  end

endmodule
