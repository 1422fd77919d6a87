create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
