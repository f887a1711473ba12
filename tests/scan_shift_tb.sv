// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  // CHAINS, STIMULUS_WIDTH, LONGEST, chain_length() and chain_inversions()
  // come from the netlist trace; a length of -1 marks a broken chain.
  `include "scan_shift_chains.svh"

  localparam int MARGIN = 100;
  localparam int CYCLES = LONGEST + MARGIN;
  localparam real HALF_PERIOD = 5.0;

  logic                      clk = 1'b0;
  logic                      scan_en = 1'b1;
  logic [CHAINS-1:0]         scan_in = '0;
  logic [CHAINS-1:0]         scan_out;
  logic [STIMULUS_WIDTH-1:0] stimulus = '0;
  logic                      driven [CHAINS][CYCLES];
  logic                      observed [CHAINS][CYCLES];
  logic [31:0]               stream [CHAINS];
  int                        failures = 0;

  `include "scan_shift_dut.svh"

  // Return the next bit of a chain's stream from a 32-bit Galois LFSR.
  function automatic logic next_bit(int chain);
    logic out;
    out = stream[chain][0];
    stream[chain] = (stream[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  // Return twice the number of stages that a chain behaves as, plus 1 if it
  // inverts, or -1 if no delay and polarity of the stream match scan_out.
  // Loop variables are declared ahead, since Icarus 13 crashes on a nested
  // loop whose start is the outer loop's variable.
  function automatic int measured_stages(int chain);
    int   delay;
    int   polarity;
    int   cycle;
    logic matched;
    for (delay = 0; delay < CYCLES - 16; delay++) begin
      for (polarity = 0; polarity < 2; polarity++) begin
        matched = 1'b1;
        for (cycle = delay; cycle < CYCLES && matched; cycle++) begin
          if (observed[chain][cycle] !== (driven[chain][cycle - delay] ^ polarity[0])) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          return 2 * delay + polarity;
        end
      end
    end
    return -1;
  endfunction

  // Check one chain after the run and report it.
  task automatic check_chain(int chain);
    int   length;
    int   first;
    int   mismatches;
    int   unknown;
    int   measured;
    logic parity;
    logic inverted;
    logic expected;
    logic constant;
    int   cycle;
    length = chain_length(chain);
    parity = chain_inversions(chain) % 2;
    first = length >= 0 ? length : CYCLES - MARGIN;
    mismatches = 0;
    unknown = -1;
    constant = 1'b1;

    // Compare the flushed part of scan_out with the delayed stream. Unknown
    // bits are found by comparison, since Icarus 13 reports every element
    // of these arrays as unknown to $isunknown inside a task.
    for (cycle = first; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1 && unknown < 0) begin
        unknown = cycle;
      end
      if (observed[chain][cycle] !== observed[chain][first]) begin
        constant = 1'b0;
      end
      if (length >= 0) begin
        expected = driven[chain][cycle - length] ^ parity;
        if (observed[chain][cycle] !== expected) begin
          if (mismatches == 0) begin
            $display("scan_shift: FAIL chain %0d first mismatch in cycle %0d: scan_out[%0d] is %b, expected %b (bit of cycle %0d after %0d stages, %0d inversions)",
                     chain, cycle, chain, observed[chain][cycle], expected, cycle - length, length, chain_inversions(chain));
          end
          mismatches++;
        end
      end
    end

    if (length < 0) begin
      $display("scan_shift: FAIL chain %0d is broken in the netlist", chain);
    end
    if (unknown >= 0) begin
      $display("scan_shift: FAIL chain %0d scan_out[%0d] is unknown in cycle %0d", chain, chain, unknown);
    end else if (constant) begin
      $display("scan_shift: FAIL chain %0d scan_out[%0d] stays at %b from cycle %0d", chain, chain, observed[chain][first], first);
    end

    // report what the chain behaves as when it does not flush
    if (length < 0 || mismatches > 0 || unknown >= 0 || constant) begin
      measured = measured_stages(chain);
      inverted = measured[0];
      measured = measured >>> 1;
      if (measured < 0) begin
        $display("scan_shift: FAIL chain %0d matches the stream at no delay", chain);
      end else begin
        $display("scan_shift: FAIL chain %0d behaves as %0d stages, %0sinverting, where the netlist gives %0d stages, %0sinverting",
                 chain, measured, inverted ? "" : "not ", length, parity ? "" : "not ");
      end
      failures++;
    end else begin
      $display("scan_shift: chain %0d flushed: %0d stages, %0d inversions, %0d cycles compared",
               chain, length, chain_inversions(chain), CYCLES - length);
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 32'h1357_9bdf + 32'h0101_0101 * chain;
    end
    $display("scan_shift: %0d chains, %0d cycles with scan_en high", CHAINS, CYCLES);

    // Drive at the falling edge and sample 1 ns before the rising edge. The
    // functional inputs are random, so the chains must ignore D.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain][cycle] = next_bit(chain);
        scan_in[chain] = driven[chain][cycle];
      end
      for (int index = 0; index < STIMULUS_WIDTH; index++) begin
        stimulus[index] = $urandom_range(1, 0);
      end
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1.0 clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      if (cycle % 200 == 199) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end

    // check every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("scan_shift: PASS %0d chains flushed", CHAINS);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
