# Written for the views period self-test: clk_core at the ECO's period
create_clock -name clk_core -period 7.5200 [get_ports {clk_core}]
create_clock -name clk_ring -period 50.0000 [get_ports {clk_ring}]
