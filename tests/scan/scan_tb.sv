`timescale 1ns / 10ps

// Scan shift through every chain of one level's netlist
module scan_tb;

  parameter int CHAINS = 4;
  parameter int LONGEST = 1;

  // Each background is longer than the longest chain, so every flop holds it once.
  localparam int SEGMENT = LONGEST + 32;
  localparam int CYCLES = 2 * SEGMENT + LONGEST + 3 * CHAINS;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int last_unknown [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [LONGEST-1:0] expected_state [CHAINS];
  int state_mismatches [CHAINS];
  int state_cycle [CHAINS];
  int state_position [CHAINS];

  `include "scan_dut.svh"

  // A burst of 00110011 and 01010101 gives every flop all four transitions and pulses of one
  // cycle on its way through the chain. A walking one in zeros and a walking zero in ones
  // follow, so that any error in length shows. Chain c starts 3c cycles late, so that no two
  // chains carry the same data.
  function automatic logic pattern(int chain, int cycle);
    int step;
    step = cycle - 3 * chain;
    if (step < 0)
      return 1'b0;
    if (step < 8)
      return step[1];
    if (step < 16)
      return step[0];
    if (step < SEGMENT)
      return step == 20;
    if (step < 2 * SEGMENT)
      return step != SEGMENT + 4;
    return 1'b0;
  endfunction

  // A chain of n inverting links returns bit t of its input at cycle t + n, inverted when n is odd.
  task automatic observe(int chain, int cycle, logic value);
    int length;
    logic expected;
    length = chain_length(chain);
    if (value !== 1'b0 && value !== 1'b1) begin
      last_unknown[chain] = cycle;
    end
    if (length > 0 && cycle >= length) begin
      expected = pattern(chain, cycle - length) ^ length[0];
      checked[chain]++;
      if (value !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = cycle;
        end
        mismatches[chain]++;
      end
    end
  endtask

  // Every flop is compared each cycle with the state that its report position implies,
  // X included until the chain has been flushed.
  task automatic compare_state(int chain, int cycle);
    logic [LONGEST-1:0] state;
    state = flop_state(chain);
    if (state !== expected_state[chain]) begin
      if (state_mismatches[chain] == 0) begin
        state_cycle[chain] = cycle;
        for (int position = LONGEST - 1; position >= 0; position--) begin
          if (state[position] !== expected_state[chain][position]) begin
            state_position[chain] = position;
          end
        end
      end
      state_mismatches[chain]++;
    end
  endtask

  function automatic logic [LONGEST-1:0] length_mask(int chain);
    return {LONGEST{1'b1}} >> (LONGEST - chain_length(chain));
  endfunction

  // each link inverts
  function automatic logic [LONGEST-1:0] shifted(int chain, logic [LONGEST-1:0] state, logic value);
    return ~{state[LONGEST-2:0], value} & length_mask(chain);
  endfunction

  initial begin
    int passed;
    int flushed;
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      last_unknown[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      expected_state[chain] = {LONGEST{1'bx}} & length_mask(chain);
      state_mismatches[chain] = 0;
      state_cycle[chain] = -1;
      state_position[chain] = -1;
    end

    // scan_en rises before the first clock edge, so that every clock gate latch opens
    #1 scan_en = 1'b1;
    #4;

    // sample and drive while clk is low
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observe(chain, cycle, scan_out[chain]);
        compare_state(chain, cycle);
        scan_in[chain] = pattern(chain, cycle);
        expected_state[chain] = shifted(chain, expected_state[chain], scan_in[chain]);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed = last_unknown[chain] + 1;
      $write("chain %0d: %0d flops in %s", chain, chain_length(chain), chain_label(chain));
      if (flushed < CYCLES) begin
        $write(", X flushed after %0d shifts", flushed);
      end else begin
        $write(", X never flushed");
      end
      $write(", %0d bits checked at scan_out", checked[chain]);
      if (mismatches[chain] > 0) begin
        $write(", %0d wrong from cycle %0d", mismatches[chain], first_mismatch[chain]);
      end
      if (state_mismatches[chain] > 0) begin
        $write(", flops off their report positions in %0d cycles (first position %0d in cycle %0d)",
               state_mismatches[chain], state_position[chain], state_cycle[chain]);
      end else begin
        $write(", every flop at its report position");
      end
      if (chain_length(chain) > 0 && flushed == chain_length(chain) && checked[chain] > 0
          && mismatches[chain] == 0 && state_mismatches[chain] == 0) begin
        passed++;
        $display(", PASS");
      end else begin
        $display(", FAIL");
      end
    end
    $display("scan_tb: %0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

endmodule
