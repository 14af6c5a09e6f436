# Occasion stop edit

# The edit is synthesized for 600 ps of the 709 ps period, because its cells
# go into free sites round their loads, where wires are longer than
# synthesis estimates, and its flops are clocked through a gate of their own.
create_clock -name clk_core -period 600 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk_core]

# Register outputs arrive after a scan flop's clock-to-output
set_input_delay 150 -clock clk_core [get_ports {host_* core_state_n* inflight_n sched_state_n* retire_n* rst_n test_mode}]

# The released read data and run term arrive late, so that their new gate is the last
set_input_delay 520 -clock clk_core [get_ports {read_next* run_next}]
set_output_delay 40 -clock clk_core [get_ports {read_next_eco* run_next_eco}]
