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

  // storage
  dcmp_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (IN_FIFO_DEPTH),
    .NAME  ("input FIFO")
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (write_valid),
    .write_data ({write_last, write_bytes, masked_data}),
    .pop        (pop),
    .read_data  (head_entry),
    .count      (count)
  );

  assign room = (count + (POINTER_W+1)'(write_valid)) <= (POINTER_W+1)'(ROOM_LIMIT);

  assign head_valid = count != '0;
  assign head_data = head_entry[63:0];
  assign head_bytes = head_entry[67:64];
  assign head_last = head_entry[68];

endmodule
