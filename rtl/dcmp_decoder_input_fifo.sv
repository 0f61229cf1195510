// Compressed-beat FIFO in front of the bit aligner
module dcmp_decoder_input_fifo
  import dcmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_keep,
  input  logic        write_last,
  output logic        room,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [3:0]  head_bytes,
  output logic        head_last,
  input  logic        pop
);

  localparam int POINTER_W = $clog2(IN_FIFO_DEPTH);
  localparam int ENTRY_W = 69;

  // Beats that can still arrive once in_ready is seen low: the window, plus one at the pin and one in the
  // pin register that the count does not show yet, plus one sent on the last high cycle.
  localparam int ROOM_LIMIT = IN_FIFO_DEPTH - IN_CREDIT_WINDOW - 3;

  logic [IN_FIFO_DEPTH-1:0][ENTRY_W-1:0] storage;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [3:0]           write_bytes;
  logic [63:0]          masked_data;
  logic [ENTRY_W-1:0]   head_entry;

  // byte count and cleared tail
  always_comb begin
    write_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (write_keep[i]) begin
        write_bytes = 4'(i + 1);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      masked_data[8*i +: 8] = write_keep[i] ? write_data[8*i +: 8] : 8'd0;
    end
  end

  // storage, one gate per entry
  for (genvar entry = 0; entry < IN_FIFO_DEPTH; entry++) begin : g_entry
    logic gated_clk;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_valid && (write_pointer == POINTER_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= {write_last, write_bytes, masked_data};
    end

    assign storage[entry] = value;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W+1)'(write_valid) - (POINTER_W+1)'(pop);
      assert (!(write_valid && !pop && count == (POINTER_W+1)'(IN_FIFO_DEPTH)))
        else $error("input FIFO overflow: the sender exceeded the credit window");
    end
  end

  assign room = (count + (POINTER_W+1)'(write_valid)) <= (POINTER_W+1)'(ROOM_LIMIT);

  assign head_entry = storage[read_pointer];
  assign head_valid = count != '0;
  assign head_data = head_entry[63:0];
  assign head_bytes = head_entry[67:64];
  assign head_last = head_entry[68];

endmodule
