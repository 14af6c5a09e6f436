# Clock domain crossings

# clk_core and clk_reg are asynchronous in the functional and BIST modes.
# Every crossing enters a synchronizer or a handshake register, so keep a
# bound of one core period on each, so that the bits of a handshake word
# arrive within one cycle of each other, and drop the hold check.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same reason as the bound above.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same reason, for crossings from the core back to the register port.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Same reason as the bound above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
