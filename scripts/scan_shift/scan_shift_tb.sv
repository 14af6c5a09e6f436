// Scan shift testbench

`timescale 1ns/1ps
`include "scan_config.svh"

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int LENGTH [WIDTH] = `SCAN_LENGTHS;
  localparam bit INVERTING [WIDTH] = `SCAN_INVERTING;
  localparam int EXTRA = 100;

  // Find the longest chain
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + EXTRA;

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  bit sent [WIDTH][CYCLES];
  int unsigned state [WIDTH];
  int errors [WIDTH];
  int checked [WIDTH];
  int seed = 1;
  int failed_chains = 0;

  `SCAN_DUT dut (`SCAN_PORTS);

  // Shift at 100 MHz
  always #5 clk = ~clk;

  // Draw the next bit of a chain's pattern
  function automatic bit next_bit(int chain);
    int unsigned value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < WIDTH; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) + seed;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles, seed %0d",
             WIDTH, longest_chain(), CYCLES, seed);

    // Compare at the falling edge, then drive the next bit
    // A bit driven at falling edge c is at scan_out from falling edge
    // c + LENGTH on, inverted where the chain has an odd number of QN stages.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          automatic bit expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTING[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 250 == 0) $display("scan: cycle %0d of %0d", cycle, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < WIDTH; chain++) begin
      $display("scan: chain %0d, %0d flops, %s, %0d bits checked, %0d wrong",
               chain, LENGTH[chain], INVERTING[chain] ? "inverting" : "not inverting",
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 64) failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, WIDTH);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", WIDTH);
    $finish;
  end

endmodule
