// Reset from an unknown state

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HIGH_NS = 0.354;
  localparam real CORE_LOW_NS = 0.355;
  localparam real REG_HALF_NS = 2.5;
  localparam real REG_PHASE_NS = 1.37;
  localparam real DRIVE_NS = 0.060;

  int core_reset_cycles = 16;
  int reg_reset_cycles = 8;
  int check_cycles = 500;
  int core_cycles = 0;
  int reg_cycles = 0;
  int unknown_samples = 0;
  int checked_samples = 0;
  int after_release = 0;
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;

  `include "reset_ports.svh"

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_LOW_NS) clk_core = 1'b1;
      #(CORE_HIGH_NS) clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_HALF_NS) clk_reg = 1'b0;
      #(REG_HALF_NS);
    end
  end

  // Hold each reset for its length, counted in its own clock's rising edges
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 16;
    if (!$value$plusargs("reg_reset_cycles=%d", reg_reset_cycles)) reg_reset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 500;
    $timeformat(-9, 3, " ns", 0);
    $display("[%t] resets asserted from an unknown state: rst_core_n for %0d clk_core cycles, rst_reg_n for %0d clk_reg cycles",
             $realtime, core_reset_cycles, reg_reset_cycles);
    rst_core_n = core_reset_cycles > 0 ? 1'b0 : 1'b1;
    rst_reg_n = reg_reset_cycles > 0 ? 1'b0 : 1'b1;
  end

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (core_cycles + 1 == core_reset_cycles) begin
      core_armed <= 1'b1;
      #(DRIVE_NS) rst_core_n = 1'b1;
      $display("[%t] rst_core_n released after %0d clk_core cycles", $realtime, core_reset_cycles);
    end
    if (core_reset_cycles == 0 && core_cycles == 0) core_armed <= 1'b1;
  end

  always @(posedge clk_reg) begin
    reg_cycles <= reg_cycles + 1;
    if (reg_cycles + 1 == reg_reset_cycles) begin
      reg_armed <= 1'b1;
      #(DRIVE_NS) rst_reg_n = 1'b1;
      $display("[%t] rst_reg_n released after %0d clk_reg cycles", $realtime, reg_reset_cycles);
    end
    if (reg_reset_cycles == 0 && reg_cycles == 0) reg_armed <= 1'b1;
  end

  // Sample the control outputs between clk_core edges
  // Each output is checked from the time its domain's reset has been held for
  // its length, and the run ends a number of cycles after both have.
  always @(negedge clk_core) begin
    if (core_armed || reg_armed) begin
      checked_samples++;
      after_release += core_armed && reg_armed;
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if (control_domain(index) == "core" && !core_armed) continue;
        if (control_domain(index) == "reg" && !reg_armed) continue;
        if (control_domain(index) == "both" && !(core_armed && reg_armed)) continue;
        if ($isunknown(control_value(index))) begin
          unknown_samples++;
          if (unknown_samples <= 20) begin
            $display("[%t] unknown %s = %b", $realtime, control_name(index), control_value(index));
          end
        end
      end
      if (after_release == check_cycles) begin
        $display("[%t] %0d cycles of %0d control outputs checked, %0d unknown samples",
                 $realtime, checked_samples, CONTROL_COUNT, unknown_samples);
        if (unknown_samples == 0) begin
          $display("XCHECK PASS");
        end else begin
          $display("XCHECK FAIL");
          $error("control outputs were unknown after reset");
        end
        $finish;
      end
    end
  end

endmodule
