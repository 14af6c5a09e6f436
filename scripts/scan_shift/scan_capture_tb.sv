// Scan capture testbench

`timescale 1ns/1ps
`include "scan_config.svh"
`include "scan_capture.svh"

module scan_capture_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int LENGTH [WIDTH] = `SCAN_LENGTHS;
  localparam bit INVERTING [WIDTH] = `SCAN_INVERTING;
  localparam int LONGEST = `SCAN_LONGEST;
  localparam string DOMAIN [WIDTH] = `SCAN_DOMAINS;
  localparam string RELEASED [WIDTH] = `SCAN_RELEASED;
  localparam string CAPTURE_CLOCK = `SCAN_CAPTURE_CLOCK;

  // Clocks and test pins
  // Both clocks shift together. Only the named clock pulses in capture.
  logic clk = 1'b0;
  logic core_on = 1'b1;
  logic reg_on = 1'b1;
  wire clk_core = clk & core_on;
  wire clk_reg = clk & reg_on;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  logic d_pin [WIDTH][LONGEST];
  logic stored [WIDTH][LONGEST];
  logic loaded [WIDTH][LONGEST];
  logic expected [WIDTH][LONGEST];
  bit sent [WIDTH][LONGEST];
  int unsigned state [WIDTH];
  int seed = 1;
  int load_errors = 0;
  int capture_errors = 0;
  int unload_errors = 0;
  int unknown = 0;
  int changed = 0;
  int pulsed = 0;
  int unknown_list;
  string unknown_file = "unknown.txt";

  `SCAN_DUT dut (`SCAN_PORTS);

  `include "scan_flops.svh"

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

  function automatic bit pulsed_clock(int chain, int position);
    return (DOMAIN[chain][position] == "C") == (CAPTURE_CLOCK == "clk_core");
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("unknown_file=%s", unknown_file));
    unknown_list = $fopen(unknown_file, "w");
    for (int chain = 0; chain < WIDTH; chain++) begin
      state[chain] = 32'h2545f491 * (chain + 1) + seed;
    end
    $display("scan: capture on %s, %0d chains, longest %0d flops, seed %0d", CAPTURE_CLOCK, WIDTH, LONGEST, seed);

    // Choose the pattern
    // Position p receives the bit sent LONGEST-1-p cycles into the load,
    // inverted once for each flop ahead of it. Reset flops get 1.
    for (int chain = 0; chain < WIDTH; chain++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        automatic int position = LONGEST - 1 - cycle;
        automatic bit value = next_bit(chain);
        if (position < LENGTH[chain] && RELEASED[chain][position] == "1") value = 1'b1;
        sent[chain][cycle] = position < LENGTH[chain] ? value ^ position[0] : value;
        if (position < LENGTH[chain]) expected[chain][position] = value;
      end
    end

    // Load the pattern
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) scan_in[chain] = sent[chain][cycle];
      if (cycle % 250 == 0) $display("scan: load cycle %0d of %0d", cycle, LONGEST);
    end
    @(negedge clk);
    read_flops();
    for (int chain = 0; chain < WIDTH; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        loaded[chain][position] = stored[chain][position];
        if (stored[chain][position] !== expected[chain][position]) begin
          if (load_errors < 4) begin
            $display("scan: chain %0d flop %0d holds %b after the load, expected %b",
                     chain, position, stored[chain][position], expected[chain][position]);
          end
          load_errors++;
        end
      end
    end

    // Capture one edge of one clock with scan_en low
    scan_en = 1'b0;
    core_on = CAPTURE_CLOCK == "clk_core";
    reg_on = CAPTURE_CLOCK == "clk_reg";
    #4;
    read_flops();
    for (int chain = 0; chain < WIDTH; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (pulsed_clock(chain, position)) begin
          expected[chain][position] = d_pin[chain][position];
          pulsed++;
        end
      end
    end
    @(negedge clk);
    scan_en = 1'b1;
    core_on = 1'b1;
    reg_on = 1'b1;
    read_flops();
    for (int chain = 0; chain < WIDTH; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if ($isunknown(expected[chain][position])) begin
          $fdisplay(unknown_list, "%0d %0d", chain, position);
          unknown++;
        end else if (stored[chain][position] !== expected[chain][position]) begin
          if (capture_errors < 4) begin
            $display("scan: chain %0d flop %0d captured %b, expected %b (%s)",
                     chain, position, stored[chain][position], expected[chain][position],
                     pulsed_clock(chain, position) ? "its D pin" : "unchanged");
          end
          capture_errors++;
        end else if (stored[chain][position] !== loaded[chain][position]) begin
          changed++;
        end
      end
    end
    $fclose(unknown_list);
    $display("scan: %0d flops on %s captured, %0d of them changed and %0d unknown",
             pulsed, CAPTURE_CLOCK, changed, unknown);

    // Unload and compare at scan_out
    // Position p reaches scan_out after LENGTH-1-p shifts, inverted as many
    // times as the chain inverts beyond the p flops ahead of it. Compare 1 ns
    // after the falling edge, since scan_en also gates scan_out.
    #1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        automatic int position = LENGTH[chain] - 1 - cycle;
        if (position >= 0 && !$isunknown(expected[chain][position])) begin
          automatic logic bit_out = expected[chain][position] ^ INVERTING[chain] ^ position[0];
          if (scan_out[chain] !== bit_out) begin
            if (unload_errors < 4) begin
              $display("scan: chain %0d flop %0d unloads %b, expected %b", chain, position, scan_out[chain], bit_out);
            end
            unload_errors++;
          end
        end
        scan_in[chain] = 1'b0;
      end
      @(negedge clk);
      #1;
      if (cycle % 250 == 0) $display("scan: unload cycle %0d of %0d", cycle, LONGEST);
    end

    // Report
    $display("scan: %0d load, %0d capture and %0d unload errors", load_errors, capture_errors, unload_errors);
    if (load_errors != 0 || capture_errors != 0 || unload_errors != 0 || pulsed == 0 || changed == 0) begin
      $display("SCAN FAIL: capture on %s", CAPTURE_CLOCK);
      $fatal(1, "scan capture failed");
    end
    $display("SCAN PASS: capture on %s", CAPTURE_CLOCK);
    $finish;
  end

endmodule
