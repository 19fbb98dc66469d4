// Shift bench that flushes a pseudo-random pattern through every scan chain of a netlist.
`timescale 1ns / 1ps

module scan_tb;

  // Chain figures from the trace
  `include "scan_chains.svh"

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;

  // Tied inputs and the design under test
  `include "scan_dut.svh"

  localparam int CYCLES = PATTERN_LENGTH + LONGEST;
  localparam int REPORTED = 8;

  bit pattern [CHAINS][PATTERN_LENGTH];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int reported;
  longint unsigned state;

  // CLOCK
  // The first edge is a falling one, so inputs settle half a period ahead of each rising edge
  initial begin
    clk = 1'b1;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  // PATTERN
  function automatic longint unsigned next_state(longint unsigned value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = SEED * 64'h9E37_79B9_7F4A_7C15 + 64'(chain + 1) * 64'hBF58_476D_1CE4_E5B9;
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[63];
      end
    end
  end

  // SHIFT
  // At the falling edge before rising edge k, scan_out[i] holds the bit that entered at edge
  // k - CHAIN_LENGTH[i], inverted when the chain has odd parity
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    reported = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = cycle - CHAIN_LENGTH[chain];
        if (offset >= 0 && offset < PATTERN_LENGTH) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][offset] ^ CHAIN_PARITY[chain])) begin
            mismatches[chain]++;
            if (reported < REPORTED) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][offset] ^ CHAIN_PARITY[chain]);
              reported++;
            end
          end
        end
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, parity %0d, %0d bits compared, %0d mismatches", chain,
                 CHAIN_LENGTH[chain], CHAIN_PARITY[chain], compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] != PATTERN_LENGTH)
          failed++;
      end
      $display("%0d cycles of %0.1f ns, pattern of %0d bits", CYCLES, SHIFT_PERIOD, PATTERN_LENGTH);
      if (failed != 0)
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      else
        $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
