// Shifts a flush, a single one and a random pattern through every scan chain of a netlist.
`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int MAX_LENGTH = 4096;  // give up when a chain is longer
  parameter int MARGIN = 128;

  localparam realtime PERIOD = 10.0;  // shift mode clock, 100 MHz

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  logic parity [CHAINS];
  int failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  `include "scan_shift_dut.svh"

  // One shift cycle. The input is applied at a falling edge, and the output is read at the next falling edge,
  // half a period after the rising edge that shifted it.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] observed);
    scan_in = bits;
    @(posedge clk);
    @(negedge clk);
    observed = scan_out;
  endtask

  function automatic logic [31:0] next_random(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04c1_1db7 : 32'h0);
  endfunction

  initial begin : stimulus
    logic [CHAINS-1:0] observed;
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] bits;
    logic expected;
    logic [CHAINS-1:0] sent [];
    logic [31:0] state [CHAINS];
    int known_after;
    int longest;
    int cycles;
    int errors [CHAINS];

    @(negedge clk);

    // FLUSH
    // Zeros are shifted until every output is known, and then for a margin in which the outputs must stay known
    // and constant.
    known_after = -1;
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
      shift('0, observed);
      if (!$isunknown(observed)) begin
        known_after = cycle + 1;
        break;
      end
    end
    if (known_after < 0) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if ($isunknown(scan_out[chain]))
          $display("SCAN SHIFT FAIL chain %0d: scan_out still unknown after %0d zeros", chain, MAX_LENGTH);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (int cycle = 0; cycle < MARGIN; cycle++) begin
      shift('0, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(observed[chain]) || (cycle > 0 && observed[chain] !== parity[chain])) begin
          $display("SCAN SHIFT FAIL chain %0d: scan_out is %b after the flush", chain, observed[chain]);
          failures++;
        end
        parity[chain] = observed[chain];
      end
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // SINGLE ONE
    // The output after the flush is the chain's inversion parity. The one driven in cycle 0 leaves the chain
    // in cycle length - 1.
    seen = '0;
    for (int cycle = 0; cycle < MAX_LENGTH && seen !== '1; cycle++) begin
      shift(cycle == 0 ? '1 : '0, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(observed[chain])) begin
          $display("SCAN SHIFT FAIL chain %0d: scan_out unknown in cycle %0d of the single one", chain, cycle);
          failures++;
          seen[chain] = 1'b1;
        end else if (observed[chain] !== parity[chain]) begin
          if (seen[chain]) begin
            $display("SCAN SHIFT FAIL chain %0d: second change of scan_out in cycle %0d", chain, cycle);
            failures++;
          end
          length[chain] = cycle + 1;
          seen[chain] = 1'b1;
        end
      end
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        $display("SCAN SHIFT FAIL chain %0d: the single one did not leave within %0d cycles", chain, MAX_LENGTH);
        failures++;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
      $display("chain %0d: length %0d, parity %0d", chain, length[chain], parity[chain]);
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // RANDOM PATTERN
    // Random bits are shifted for the longest chain's length plus a margin. Each output bit from cycle
    // length - 1 on is compared with the input bit of length - 1 cycles before, inverted by the chain's parity,
    // so every chain passes at least a margin of random bits from end to end.
    cycles = longest + MARGIN;
    sent = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1357_9bdf + 32'h0101_0101 * chain;
      errors[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_random(state[chain]);
        bits[chain] = state[chain][31];
      end
      sent[cycle] = bits;
      shift(bits, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          bits = sent[cycle + 1 - length[chain]];
          expected = bits[chain] ^ parity[chain];
          if (observed[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("SCAN SHIFT FAIL chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                       observed[chain], expected);
            errors[chain]++;
          end
        end
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("SCAN SHIFT FAIL chain %0d: %0d of %0d bits wrong", chain, errors[chain], cycles + 1 - length[chain]);
        failures++;
      end else if (parity[chain]) begin
        $display("SCAN SHIFT PASS chain %0d length %0d inverting, %0d bits compared", chain, length[chain],
                 cycles + 1 - length[chain]);
      end else begin
        $display("SCAN SHIFT PASS chain %0d length %0d non-inverting, %0d bits compared", chain, length[chain],
                 cycles + 1 - length[chain]);
      end
    end
    if (failures > 0)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
