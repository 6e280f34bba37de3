// Scan chain checker

`timescale 1ns / 1ps

module scan_checker #(
  parameter int CHAINS = 1,
  parameter int LENGTH [CHAINS] = '{0},
  parameter bit INVERTED [CHAINS] = '{1'b0},
  parameter int CHECKED = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + CHECKED;

  bit   applied [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  bit   [31:0] state [CHAINS];

  // Draw the next pattern bit of a chain
  function automatic bit next_bit(int chain);
    bit [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // Find the length and inversion that a chain shows, -1 when none fits
  function automatic int apparent_length(int chain, output bit inverted);
    for (int length = 0; length <= CYCLES - 64; length++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit fits = 1;
        for (int cycle = length; cycle < CYCLES && fits; cycle++) begin
          if (observed[chain][cycle] !== (applied[chain][cycle - length] ^ flip[0])) fits = 0;
        end
        if (fits) begin
          inverted = flip[0];
          return length;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    scan_in = '0;
    $display("shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // Apply a bit on every falling edge and sample the outputs just after
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][cycle] = next_bit(chain);
        scan_in[chain] = applied[chain][cycle];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle % 1000 == 999) $display("shift cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Compare every bit that has passed through the whole chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int checked = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        automatic bit expected = applied[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
        checked++;
        if ($isunknown(observed[chain][cycle])) unknown++;
        else if (observed[chain][cycle] !== expected) wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("chain %2d  length %5d  inverted %0d  PASS  %0d bits", chain, LENGTH[chain], INVERTED[chain], checked);
      end else begin
        automatic bit flip;
        automatic int length = apparent_length(chain, flip);
        failed++;
        $display("chain %2d  length %5d  inverted %0d  FAIL  %0d of %0d bits wrong, %0d unknown", chain,
                 LENGTH[chain], INVERTED[chain], wrong, checked, unknown);
        if (length >= 0) $display("          the chain shifts as length %0d, inverted %0d", length, flip);
        else $display("          the output follows no length");
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
