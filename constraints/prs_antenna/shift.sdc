# PRS antenna, scan shift mode

# Shift clock on the core clock port
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold test_mode and scan_en at 1 for shift, with every clock gate open and
# every scan flop taking SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source constraints/prs_antenna/interface.sdc

# Scan chains
# The top allows 4 ns outside its scan ports. Up to 200 ps more go to the
# buffered wire between its south edge and the farthest partition.
set_input_delay {*}$core_arrival -max 4200 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 4200 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
