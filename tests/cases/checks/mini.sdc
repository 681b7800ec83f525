# Clocks of the placed-check fixture
create_clock -name clk_core -period 7.8125 [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
