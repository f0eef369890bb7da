// ---------------------------------------------------------------------------
// scan_shift.sv: shift and compare through every scan chain
// ---------------------------------------------------------------------------
// Both clocks run at the shift period and rise together, as the shift mode
// constraints give them. Each clock skips random periods, so that a chain
// holding a flop of the other clock loses or repeats bits.
`timescale 1ns / 1ps

module scan_shift
  import scan_chain_table::*;
(
  output logic              core_clk,
  output logic              ring_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out,
  output logic              sample_strobe,
  input  int                level_errors
);

  localparam int PERIOD = 10;
  localparam int EXTRA  = 128;
  localparam int PULSES = MAX_LENGTH + EXTRA;

  bit          sent [CHAINS][PULSES];
  int          pulses [2];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Every filled chain is compared, whether its clock fired or not
  function automatic void check_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   count;
      logic expected;
      count = pulses[CHAIN_RING[chain]];
      if (count < CHAIN_LENGTH[chain]) begin
        continue;
      end
      expected = sent[chain][count - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = count;
        end
        mismatches[chain]++;
      end
    end
  endfunction

  initial begin : shift
    bit     fire [2];
    int     bad_chains;
    longint compared;
    longint flops;

    core_clk      = 1'b0;
    ring_clk      = 1'b0;
    scan_in       = '0;
    sample_strobe = 1'b0;
    #(PERIOD);

    // Shift
    while (pulses[0] < PULSES || pulses[1] < PULSES) begin
      for (int clock = 0; clock < 2; clock++) begin
        fire[clock] = pulses[clock] < PULSES && random_word() % 4 != 0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (fire[CHAIN_RING[chain]]) begin
          sent[chain][pulses[CHAIN_RING[chain]]] = random_word() % 2;
          scan_in[chain] = sent[chain][pulses[CHAIN_RING[chain]]];
        end
      end
      #2;
      core_clk = fire[0];
      ring_clk = fire[1];
      #(PERIOD / 2);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      for (int clock = 0; clock < 2; clock++) begin
        pulses[clock] += fire[clock];
      end
      #2;
      check_chains();
      sample_strobe = 1'b1;
      #(PERIOD - 4 - PERIOD / 2);
      sample_strobe = 1'b0;
    end

    // Results
    bad_chains = 0;
    compared   = 0;
    flops      = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared += checked[chain];
      flops    += CHAIN_LENGTH[chain];
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        bad_chains++;
        $display("SCAN chain %0d: %0d of %0d bits wrong, first at pulse %0d (length %0d, %s clock, inverting %0d)",
                 chain, mismatches[chain], checked[chain], first_mismatch[chain], CHAIN_LENGTH[chain],
                 CHAIN_RING[chain] ? "ring" : "core", CHAIN_INVERT[chain]);
      end
    end
    $display("SCAN %0d chains, %0d flops, %0d core and %0d ring pulses, %0d bits compared",
             CHAINS, flops, pulses[0], pulses[1], compared);
    if (bad_chains != 0 || level_errors != 0) begin
      $error("SCAN FAIL: %0d chains wrong, %0d pin mismatches", bad_chains, level_errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(4 * PERIOD * PULSES + 100 * PERIOD);
    $fatal(1, "SCAN FAIL: shift did not end");
  end

endmodule
