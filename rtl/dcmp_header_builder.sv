// Block header decoder and decode-table builder
//
// For each block we read BFINAL and BTYPE, and for fixed and dynamic blocks build what the symbol decoder needs:
// per-length limit and rank-base registers, and the symbol entries sorted by canonical code in the two table
// SRAMs. Dynamic code lengths are decoded by a small two-cycle loop over the code-length code and pushed into
// the length store, then padded with zeros to its full depth so that symbol 0 sits at its head when the
// sort starts.
// The sort takes the symbols in order and places each at the next rank of its length, so a literal/length
// entry costs a read-modify-write of its SRAM word and a distance entry (one per word) a single write.
module dcmp_header_builder
  import dcmp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              abort,

  input  logic [31:0]       window_bits,
  input  logic [7:0]        valid_bits,
  input  logic              last_taken,
  output logic [5:0]        consume_bits,

  output logic              active,
  output logic              waiting,
  output logic              done,
  output logic [1:0]        result,
  output logic [3:0]        error_code,
  output logic              final_block,

  output logic              store_shift,
  output logic [3:0]        store_in,
  input  logic [3:0]        store_head,

  output logic              lit_enable,
  output logic              lit_write,
  output logic [6:0]        lit_address,
  output logic [63:0]       lit_write_data,
  input  logic [63:0]       lit_read_data,
  output logic              dist_enable,
  output logic              dist_write,
  output logic [6:0]        dist_address,
  output logic [63:0]       dist_write_data,

  output logic [14:0][15:0] lit_limit,
  output logic [14:0][8:0]  lit_base,
  output logic [14:0][15:0] dist_limit,
  output logic [14:0][4:0]  dist_base
);

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    COUNTS,
    CL_READ,
    BUILD,
    CHECK,
    CL_SORT,
    LENGTHS,
    SORT,
    SORT_WRITE
  } state_t;

  localparam logic [1:0] TABLE_CL = 2'd0;
  localparam logic [1:0] TABLE_LIT = 2'd1;
  localparam logic [1:0] TABLE_DIST = 2'd2;

  // order of the code-length code lengths in the header (RFC 1951, section 3.2.7)
  localparam logic [94:0] CL_ORDER = {
    5'd15, 5'd1, 5'd14, 5'd2, 5'd13, 5'd3, 5'd12, 5'd4, 5'd11, 5'd5,
    5'd10, 5'd6, 5'd9, 5'd7, 5'd8, 5'd0, 5'd18, 5'd17, 5'd16
  };

  // Each entry carries its symbol's whole bit count (code length plus extra bits), so that the symbol
  // loop's window shift needs no adder behind the table read.
  function automatic logic [15:0] lit_entry(input logic [8:0] symbol, input logic [3:0] length);
    logic [3:0] extra;
    logic [8:0] base;
    extra = 4'd0;
    base = 9'd0;
    case (symbol)
      9'd257: base = 9'd3;
      9'd258: base = 9'd4;
      9'd259: base = 9'd5;
      9'd260: base = 9'd6;
      9'd261: base = 9'd7;
      9'd262: base = 9'd8;
      9'd263: base = 9'd9;
      9'd264: base = 9'd10;
      9'd265: begin base = 9'd11; extra = 4'd1; end
      9'd266: begin base = 9'd13; extra = 4'd1; end
      9'd267: begin base = 9'd15; extra = 4'd1; end
      9'd268: begin base = 9'd17; extra = 4'd1; end
      9'd269: begin base = 9'd19; extra = 4'd2; end
      9'd270: begin base = 9'd23; extra = 4'd2; end
      9'd271: begin base = 9'd27; extra = 4'd2; end
      9'd272: begin base = 9'd31; extra = 4'd2; end
      9'd273: begin base = 9'd35; extra = 4'd3; end
      9'd274: begin base = 9'd43; extra = 4'd3; end
      9'd275: begin base = 9'd51; extra = 4'd3; end
      9'd276: begin base = 9'd59; extra = 4'd3; end
      9'd277: begin base = 9'd67; extra = 4'd4; end
      9'd278: begin base = 9'd83; extra = 4'd4; end
      9'd279: begin base = 9'd99; extra = 4'd4; end
      9'd280: begin base = 9'd115; extra = 4'd4; end
      9'd281: begin base = 9'd131; extra = 4'd5; end
      9'd282: begin base = 9'd163; extra = 4'd5; end
      9'd283: begin base = 9'd195; extra = 4'd5; end
      9'd284: begin base = 9'd227; extra = 4'd5; end
      9'd285: base = 9'd258;
      default: base = symbol;
    endcase
    if (symbol < 9'd256) begin
      lit_entry = {ENTRY_LITERAL, 1'b0, length, symbol};
    end else if (symbol == 9'd256) begin
      lit_entry = {ENTRY_END, 1'b0, length, 9'd0};
    end else if (symbol < 9'd286) begin
      lit_entry = {ENTRY_LENGTH, {1'b0, length} + {1'b0, extra}, base};
    end else begin
      lit_entry = {ENTRY_INVALID, 1'b0, length, 9'd0};
    end
  endfunction

  function automatic logic [25:0] dist_entry(input logic [4:0] symbol, input logic [3:0] length);
    logic [3:0] extra;
    logic [15:0] base;
    extra = ((symbol < 5'd4) || (symbol >= 5'd30)) ? 4'd0 : 4'(symbol[4:1] - 4'd1);
    case (symbol)
      5'd0: base = 16'd1;
      5'd1: base = 16'd2;
      5'd2: base = 16'd3;
      5'd3: base = 16'd4;
      5'd4: base = 16'd5;
      5'd5: base = 16'd7;
      5'd6: base = 16'd9;
      5'd7: base = 16'd13;
      5'd8: base = 16'd17;
      5'd9: base = 16'd25;
      5'd10: base = 16'd33;
      5'd11: base = 16'd49;
      5'd12: base = 16'd65;
      5'd13: base = 16'd97;
      5'd14: base = 16'd129;
      5'd15: base = 16'd193;
      5'd16: base = 16'd257;
      5'd17: base = 16'd385;
      5'd18: base = 16'd513;
      5'd19: base = 16'd769;
      5'd20: base = 16'd1025;
      5'd21: base = 16'd1537;
      5'd22: base = 16'd2049;
      5'd23: base = 16'd3073;
      5'd24: base = 16'd4097;
      5'd25: base = 16'd6145;
      5'd26: base = 16'd8193;
      5'd27: base = 16'd12289;
      5'd28: base = 16'd16385;
      5'd29: base = 16'd24577;
      default: base = 16'd0;
    endcase
    dist_entry = {{1'b0, length} + {1'b0, extra}, symbol >= 5'd30, extra, base};
  endfunction

  function automatic logic [3:0] fixed_length(input logic [8:0] symbol);
    if (symbol < 9'd144) begin
      fixed_length = 4'd8;
    end else if (symbol < 9'd256) begin
      fixed_length = 4'd9;
    end else if (symbol < 9'd280) begin
      fixed_length = 4'd7;
    end else if (symbol < 9'd288) begin
      fixed_length = 4'd8;
    end else begin
      fixed_length = 4'd5;
    end
  endfunction

  state_t      state;
  logic [1:0]  build_table;
  logic        fixed_block;
  logic [8:0]  lit_symbols;
  logic [8:0]  total_symbols;
  logic [4:0]  cl_total;
  logic [4:0]  cl_index;
  logic [2:0]  cl_length [19];
  logic [4:0]  cl_sorted [19];
  logic [8:0]  lit_count [15];
  logic [5:0]  dist_count [15];

  // canonical code builder
  logic [3:0]         step;
  logic [15:0]        run_limit;
  logic [8:0]         run_offset;
  logic signed [16:0] run_left;
  logic               over;
  logic               long_code;
  logic [8:0]         build_count;
  logic [15:0]        build_first;
  logic [15:0]        build_limit;
  logic signed [16:0] build_left;
  logic               build_over;
  logic               build_long;
  logic               code_ok;

  // code lengths
  logic [5:0]  pad_left;
  logic [8:0]  have;
  logic [3:0]  previous_length;
  logic        has_end;

  // code-length loop
  logic        cl_issued;
  logic [4:0]  cl_q_symbol;
  logic [3:0]  cl_q_consume;
  logic [6:0]  cl_q_extra;
  logic [6:0]  code7;
  logic [2:0]  cl_length_found;
  logic [4:0]  cl_rank_found;
  logic [4:0]  cl_symbol_found;
  logic [2:0]  cl_extra_count;
  logic [3:0]  cl_consume_found;
  logic [6:0]  cl_extra_found;
  logic        cl_issue;
  logic        cl_resolve;
  logic        cl_truncated;

  // length pushes
  logic        repeat_valid;
  logic [4:0]  repeat_symbol;
  logic [6:0]  repeat_extra;
  logic [7:0]  repeat_left;
  logic [3:0]  repeat_value;
  logic [7:0]  repeat_count;
  logic        repeat_bad;
  logic        push;
  logic [3:0]  push_length;
  logic        pad_push;
  logic        sort_go;
  logic        lit_bump_sort;
  logic        lengths_done;
  logic        pushes_blocking;

  // shared count and pointer bumps
  logic        lit_bump;
  logic [3:0]  lit_bump_length;
  logic [8:0]  lit_bump_value;
  logic        dist_bump;
  logic [3:0]  dist_bump_length;
  logic [5:0]  dist_bump_value;

  // sort
  logic [8:0]  sort_symbol;
  logic [1:0]  sort_slot;
  logic [6:0]  sort_word;
  logic [15:0] sort_entry;
  logic [3:0]  sort_length;
  logic        sort_is_lit;
  logic [4:0]  sort_dist_symbol;

  // header fields
  logic [5:0]  need;
  logic        enough;
  logic        header_state;

  always_comb begin
    case (state)
      HEADER: need = 6'd3;
      COUNTS: need = 6'd14;
      CL_READ: need = 6'd3;
      default: need = 6'd0;
    endcase
  end

  assign header_state = (state == HEADER) || (state == COUNTS) || (state == CL_READ);
  assign enough = valid_bits >= {2'b00, need};

  // code-length code, first cycle
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      code7[6 - i] = window_bits[i];
    end
    cl_length_found = 3'd0;
    cl_rank_found = 5'd0;
    for (int length = 7; length >= 1; length--) begin
      logic [6:0] code;
      code = code7 >> (7 - length);
      if ({9'd0, code} < lit_limit[length - 1]) begin
        cl_length_found = 3'(length);
        cl_rank_found = code[4:0] + 5'(lit_base[length - 1]);
      end
    end
    cl_symbol_found = (cl_rank_found < 5'd19) ? cl_sorted[cl_rank_found] : 5'd0;
    case (cl_symbol_found)
      5'd16: cl_extra_count = 3'd2;
      5'd17: cl_extra_count = 3'd3;
      5'd18: cl_extra_count = 3'd7;
      default: cl_extra_count = 3'd0;
    endcase
    cl_consume_found = {1'b0, cl_length_found} + {1'b0, cl_extra_count};
    cl_extra_found = 7'(window_bits >> cl_length_found) & 7'((8'd1 << cl_extra_count) - 8'd1);
  end

  // Symbol, bit count and extra value are registered in the first cycle, so that the second cycle moves
  // the window straight from flops.
  assign cl_truncated = last_taken && ({4'd0, cl_q_consume} > valid_bits);

  // length pushes
  always_comb begin
    case (repeat_symbol)
      5'd16: repeat_count = 8'd3 + {6'd0, repeat_extra[1:0]};
      5'd17: repeat_count = 8'd3 + {5'd0, repeat_extra[2:0]};
      5'd18: repeat_count = 8'd11 + {1'b0, repeat_extra};
      default: repeat_count = 8'd1;
    endcase
  end

  assign repeat_bad = repeat_valid &&
                      (((repeat_symbol == 5'd16) && (have == 9'd0)) ||
                       (({1'b0, have} + {2'b00, repeat_count}) > {1'b0, total_symbols}));

  always_comb begin
    if (!repeat_valid) begin
      push_length = repeat_value;
    end else if (repeat_symbol < 5'd16) begin
      push_length = repeat_symbol[3:0];
    end else if (repeat_symbol == 5'd16) begin
      push_length = previous_length;
    end else begin
      push_length = 4'd0;
    end
  end

  assign push = (state == LENGTHS) && ((repeat_valid && !repeat_bad) || (repeat_left != 8'd0));
  assign pad_push = (pad_left != 6'd0) && (((state == BUILD) && (build_table != TABLE_CL)) || (state == SORT));
  assign sort_go = (state == SORT) && (pad_left == 6'd0);
  assign lengths_done = (have == total_symbols) && !repeat_valid && (repeat_left == 8'd0);
  assign pushes_blocking = (repeat_valid && (repeat_count > 8'd1)) || (repeat_left > 8'd1);

  assign cl_issue = (state == LENGTHS) && !cl_issued && !lengths_done &&
                    !pushes_blocking && !repeat_bad && ((valid_bits >= 8'd14) || last_taken);
  assign cl_resolve = (state == LENGTHS) && cl_issued && (have != total_symbols);

  // builder step
  always_comb begin
    build_count = (build_table == TABLE_DIST) ? {3'd0, dist_count[step - 4'd1]} : lit_count[step - 4'd1];
    build_first = run_limit << 1;
    build_limit = build_first + {7'd0, build_count};
    build_left = (run_left <<< 1) - $signed({8'd0, build_count});
    build_over = over || (build_left < 0);
    build_long = long_code || ((step != 4'd1) && (build_count != 9'd0));
  end

  assign code_ok = !over &&
                   ((run_left == 17'sd0) || ((build_table != TABLE_CL) && !long_code)) &&
                   ((build_table != TABLE_LIT) || has_end);

  // sort inputs
  assign sort_length = fixed_block ? fixed_length(sort_symbol) : store_head;
  assign sort_is_lit = sort_symbol < lit_symbols;
  assign sort_dist_symbol = 5'(sort_symbol - lit_symbols);

  // bumps
  always_comb begin
    lit_bump = 1'b0;
    lit_bump_length = 4'd1;
    dist_bump = 1'b0;
    dist_bump_length = 4'd1;
    case (state)
      CL_READ: begin
        lit_bump = enough && (window_bits[2:0] != 3'd0);
        lit_bump_length = {1'b0, window_bits[2:0]};
      end
      CL_SORT: begin
        lit_bump = cl_length[cl_index] != 3'd0;
        lit_bump_length = {1'b0, cl_length[cl_index]};
      end
      LENGTHS: begin
        lit_bump = push && (push_length != 4'd0) && (have < lit_symbols);
        dist_bump = push && (push_length != 4'd0) && (have >= lit_symbols);
        lit_bump_length = push_length;
        dist_bump_length = push_length;
      end
      SORT: begin
        lit_bump = sort_go && (sort_symbol != total_symbols) && (sort_length != 4'd0) && sort_is_lit;
        dist_bump = sort_go && (sort_symbol != total_symbols) && (sort_length != 4'd0) && !sort_is_lit;
        lit_bump_length = sort_length;
        dist_bump_length = sort_length;
      end
      default: begin
      end
    endcase
    lit_bump_value = lit_count[lit_bump_length - 4'd1];
    dist_bump_value = dist_count[dist_bump_length - 4'd1];
  end

  assign lit_bump_sort = sort_go && lit_bump;

  // length store
  assign store_shift = pad_push || push || (sort_go && !fixed_block && (sort_symbol != total_symbols));
  assign store_in = push ? push_length : 4'd0;

  // table SRAM ports
  assign lit_enable = lit_bump_sort || (state == SORT_WRITE);
  assign lit_write = state == SORT_WRITE;
  assign lit_address = (state == SORT_WRITE) ? sort_word : lit_bump_value[8:2];

  // Each slot is picked with a constant index. A variable part-select write is read by Yosys as a shift
  // with a negative offset, which simulates wrongly once the netlist is written back as Verilog.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      lit_write_data[16*slot +: 16] = (sort_slot == 2'(slot)) ? sort_entry : lit_read_data[16*slot +: 16];
    end
  end

  assign dist_enable = sort_go && dist_bump;
  assign dist_write = dist_enable;
  assign dist_address = {2'b00, dist_bump_value[4:0]};
  assign dist_write_data = {38'd0, dist_entry(sort_dist_symbol, sort_length)};

  // consumption
  always_comb begin
    consume_bits = 6'd0;
    if (header_state && enough) begin
      consume_bits = need;
    end else if (cl_resolve) begin
      // taken even when truncated, to keep the check off the shift path; the record is then discarded
      consume_bits = {2'b00, cl_q_consume};
    end
  end

  assign active = state != IDLE;
  assign waiting = (header_state && !enough && !last_taken) ||
                   ((state == LENGTHS) && !cl_issued && !lengths_done && !pushes_blocking &&
                    (valid_bits < 8'd14) && !last_taken);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      done <= 1'b0;
      result <= HEADER_STORED;
      error_code <= ERR_NONE;
      cl_issued <= 1'b0;
      repeat_valid <= 1'b0;
      repeat_left <= 8'd0;
      pad_left <= 6'd0;
      // Reset only so that synthesis keeps bit 8, which every load sets;
      // a register of constant bits has no partner in the RTL comparison
      lit_symbols <= 9'd0;
      total_symbols <= 9'd0;
    end else begin
      done <= 1'b0;

      // bumps and pad
      if (lit_bump) begin
        lit_count[lit_bump_length - 4'd1] <= lit_bump_value + 9'd1;
      end
      if (dist_bump) begin
        dist_count[dist_bump_length - 4'd1] <= dist_bump_value + 6'd1;
      end
      if (pad_push) begin
        pad_left <= pad_left - 6'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (enough) begin
            final_block <= window_bits[0];
            case (window_bits[2:1])
              2'd0: begin
                result <= HEADER_STORED;
                done <= 1'b1;
                state <= IDLE;
              end
              2'd1: begin
                fixed_block <= 1'b1;
                lit_symbols <= 9'd288;
                total_symbols <= 9'd320;
                has_end <= 1'b1;
                pad_left <= 6'd0;
                for (int i = 0; i < 15; i++) begin
                  lit_count[i] <= (i == 6) ? 9'd24 : (i == 7) ? 9'd152 : (i == 8) ? 9'd112 : 9'd0;
                  dist_count[i] <= (i == 4) ? 6'd32 : 6'd0;
                end
                build_table <= TABLE_LIT;
                step <= 4'd1;
                state <= BUILD;
              end
              2'd2: begin
                fixed_block <= 1'b0;
                state <= COUNTS;
              end
              default: begin
                result <= HEADER_ERROR;
                error_code <= ERR_BLOCK_TYPE;
                done <= 1'b1;
                state <= IDLE;
              end
            endcase
          end else if (last_taken) begin
            result <= HEADER_ERROR;
            error_code <= ERR_TRUNCATED;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        // HLIT and HDIST are checked as soon as each is in the window, ahead of a truncation behind them
        COUNTS: begin
          if (((valid_bits >= 8'd5) && (window_bits[4:0] > 5'd29)) ||
              ((valid_bits >= 8'd10) && (window_bits[9:5] > 5'd29))) begin
            result <= HEADER_ERROR;
            error_code <= ERR_CODE_LENGTHS;
            done <= 1'b1;
            state <= IDLE;
          end else if (enough) begin
            lit_symbols <= 9'd257 + {4'd0, window_bits[4:0]};
            total_symbols <= 9'd258 + {4'd0, window_bits[4:0]} + {4'd0, window_bits[9:5]};
            pad_left <= 6'(9'd58 - {4'd0, window_bits[4:0]} - {4'd0, window_bits[9:5]});
            cl_total <= {1'b0, window_bits[13:10]} + 5'd4;
            cl_index <= 5'd0;
            for (int i = 0; i < 19; i++) begin
              cl_length[i] <= 3'd0;
            end
            for (int i = 0; i < 15; i++) begin
              lit_count[i] <= 9'd0;
            end
            state <= CL_READ;
          end else if (last_taken) begin
            result <= HEADER_ERROR;
            error_code <= ERR_TRUNCATED;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        CL_READ: begin
          if (enough) begin
            cl_length[CL_ORDER[cl_index*5 +: 5]] <= window_bits[2:0];
            cl_index <= cl_index + 5'd1;
            if (cl_index == cl_total - 5'd1) begin
              build_table <= TABLE_CL;
              step <= 4'd1;
              state <= BUILD;
            end
          end else if (last_taken) begin
            result <= HEADER_ERROR;
            error_code <= ERR_TRUNCATED;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        BUILD: begin
          if (build_table == TABLE_DIST) begin
            dist_limit[step - 4'd1] <= build_limit;
            dist_base[step - 4'd1] <= run_offset[4:0] - build_first[4:0];
            dist_count[step - 4'd1] <= run_offset[5:0];
          end else begin
            lit_limit[step - 4'd1] <= build_limit;
            lit_base[step - 4'd1] <= run_offset - build_first[8:0];
            lit_count[step - 4'd1] <= run_offset;
          end
          run_limit <= build_limit;
          run_offset <= run_offset + build_count;
          run_left <= build_left;
          over <= build_over;
          long_code <= build_long;
          step <= step + 4'd1;
          if (step == 4'd15) begin
            step <= 4'd1;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (!code_ok) begin
            result <= HEADER_ERROR;
            error_code <= ERR_CODE_LENGTHS;
            done <= 1'b1;
            state <= IDLE;
          end else if (build_table == TABLE_CL) begin
            cl_index <= 5'd0;
            state <= CL_SORT;
          end else if (build_table == TABLE_LIT) begin
            build_table <= TABLE_DIST;
            state <= BUILD;
          end else begin
            sort_symbol <= 9'd0;
            state <= SORT;
          end
        end

        CL_SORT: begin
          if (cl_length[cl_index] != 3'd0) begin
            cl_sorted[lit_bump_value[4:0]] <= cl_index;
          end
          cl_index <= cl_index + 5'd1;
          if (cl_index == 5'd18) begin
            for (int i = 0; i < 15; i++) begin
              lit_count[i] <= 9'd0;
              dist_count[i] <= 6'd0;
            end
            have <= 9'd0;
            has_end <= 1'b0;
            previous_length <= 4'd0;
            state <= LENGTHS;
          end
        end

        LENGTHS: begin
          if (cl_issue) begin
            cl_issued <= 1'b1;
            cl_q_symbol <= cl_symbol_found;
            cl_q_consume <= cl_consume_found;
            cl_q_extra <= cl_extra_found;
          end else begin
            cl_issued <= 1'b0;
          end

          repeat_valid <= 1'b0;
          if (cl_resolve) begin
            if (cl_truncated) begin
              result <= HEADER_ERROR;
              error_code <= ERR_TRUNCATED;
              done <= 1'b1;
              state <= IDLE;
            end else begin
              repeat_valid <= 1'b1;
              repeat_symbol <= cl_q_symbol;
              repeat_extra <= cl_q_extra;
            end
          end

          if (repeat_bad) begin
            result <= HEADER_ERROR;
            error_code <= ERR_CODE_LENGTHS;
            done <= 1'b1;
            state <= IDLE;
          end

          if (push) begin
            have <= have + 9'd1;
            previous_length <= push_length;
            if ((have == 9'd256) && (push_length != 4'd0)) begin
              has_end <= 1'b1;
            end
            if (repeat_valid) begin
              repeat_left <= repeat_count - 8'd1;
              repeat_value <= push_length;
            end else begin
              repeat_left <= repeat_left - 8'd1;
            end
          end

          if (lengths_done) begin
            cl_issued <= 1'b0;
            build_table <= TABLE_LIT;
            step <= 4'd1;
            state <= BUILD;
          end
        end

        SORT: begin
          if (sort_go && (sort_symbol == total_symbols)) begin
            result <= HEADER_TABLES;
            done <= 1'b1;
            state <= IDLE;
          end else if (sort_go) begin
            sort_symbol <= sort_symbol + 9'd1;
            if (lit_bump) begin
              sort_slot <= lit_bump_value[1:0];
              sort_word <= lit_bump_value[8:2];
              sort_entry <= lit_entry(sort_symbol, sort_length);
              state <= SORT_WRITE;
            end
          end
        end

        SORT_WRITE: begin
          state <= SORT;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // builder state at the first step
      if (((state == HEADER) && enough && (window_bits[2:1] == 2'd1)) ||
          ((state == CL_READ) && enough && (cl_index == cl_total - 5'd1)) ||
          ((state == CHECK) && (build_table == TABLE_LIT)) ||
          ((state == LENGTHS) && lengths_done)) begin
        run_limit <= 16'd0;
        run_offset <= 9'd0;
        run_left <= 17'sd1;
        over <= 1'b0;
        long_code <= 1'b0;
      end
    end
  end

endmodule
