// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Pattern shifted through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.svh"

  localparam int PATTERN_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`include "scan_dut.svh"

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  int longest;
  int cycles;
  int checked [CHAINS];
  int errors;
  logic history [CHAINS][$];

  initial begin
    longest = 0;
    errors = 0;
    foreach (LENGTH[k]) begin
      if (LENGTH[k] > longest) longest = LENGTH[k];
      checked[k] = 0;
    end
    cycles = longest + PATTERN_BITS;

    // Inputs change on the falling edge, and outputs are read just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= LENGTH[k] && cycle < LENGTH[k] + PATTERN_BITS) begin
          logic expected;
          expected = history[k][cycle - LENGTH[k]] ^ INVERT[k];
          if (scan_out[k] !== expected) begin
            if (errors < 20)
              $display("chain %0d: cycle %0d gives %b, expected %b", k, cycle, scan_out[k], expected);
            errors++;
          end
          checked[k]++;
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        logic bit_in;
        bit_in = $urandom_range(0, 1);
        history[k].push_back(bit_in);
        scan_in[k] = bit_in;
      end
    end

    foreach (checked[k]) begin
      if (checked[k] != PATTERN_BITS) begin
        $display("chain %0d: %0d of %0d bits compared", k, checked[k], PATTERN_BITS);
        errors++;
      end
    end
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: %0d mismatches over %0d chains", errors, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d bits each", CHAINS, longest, PATTERN_BITS);
    end
    $finish;
  end

endmodule
