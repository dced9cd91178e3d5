# Core and register clocks of the late register clock case (ps)
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name csr_clk -period 2352 [get_ports csr_clk]
