# Clock of the long path case (ps), too short for the path into the block
create_clock -name clk -period 100 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
