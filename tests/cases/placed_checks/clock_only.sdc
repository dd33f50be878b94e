# A clock and nothing else, which leaves every port and the control registers unconstrained
create_clock -name clk -period 1250 [get_ports clk]
