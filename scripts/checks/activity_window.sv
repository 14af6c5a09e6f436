// Activity window around the testbench

`timescale 1ns/1ps

module activity_window;

  real from_ns = 1500.0;
  real to_ns = 2500.0;

  vaduz_prs_tb bench ();

  // End the run at the window's end
  // The simulator records activity from the window's start to the end of the run.
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns)) from_ns = 1500.0;
    if (!$value$plusargs("window_to_ns=%f", to_ns)) to_ns = 2500.0;
    #(from_ns);
    $display("[%t] activity window opens", $realtime);
    #(to_ns - from_ns);
    $display("[%t] activity window closes", $realtime);
    $finish;
  end

endmodule
