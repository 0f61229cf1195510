// Bit window over the compressed record
//
// The window holds up to 128 bits, next bit at bit 0, and is refilled one beat at a time whenever it holds 64
// bits or fewer. Refill stops at the record's tlast beat, so the window never holds bits of the next record,
// and bits above the valid count are kept at zero, so a consumer that looks past the end sees zeros. A
// consumer may take any amount up to the valid count in the same cycle as a refill.
module dcmp_bit_aligner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic [3:0]  head_bytes,
  input  logic        head_last,
  output logic        pop,

  input  logic [5:0]  consume_bits,
  input  logic        discard,
  input  logic        next_record,

  output logic [31:0] window_bits,
  output logic [7:0]  valid_bits,
  output logic        last_taken
);

  logic [127:0] window;
  logic [7:0]   valid;
  logic         refill;
  logic [127:0] placed;
  logic [127:0] merged;
  logic [7:0]   added;
  logic [7:0]   filled;

  // refill and discard
  assign refill = head_valid && !last_taken && !discard && (valid <= 8'd64);
  assign pop = head_valid && !last_taken && (discard || (valid <= 8'd64));

  assign placed = {64'd0, head_data} << valid[6:0];
  assign merged = refill ? (window | placed) : window;
  assign added = refill ? {1'b0, head_bytes, 3'b000} : 8'd0;

  // The refill count is added ahead of the late consume amount
  assign filled = valid + added;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      window <= '0;
      valid <= '0;
    end else begin
      window <= merged >> consume_bits;
      valid <= filled - {2'b00, consume_bits};
      assert (last_taken || ({2'b00, consume_bits} <= valid))
        else $error("bit aligner: consumed past the valid bits");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || next_record) begin
      last_taken <= 1'b0;
    end else if (pop && head_last) begin
      last_taken <= 1'b1;
    end
  end

  assign window_bits = window[31:0];
  assign valid_bits = valid;

endmodule
