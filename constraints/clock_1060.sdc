# 1,060 MHz speed grade: the core clock, in ps. The functional constraints
# count every other time from it.
create_clock -name clk -period 943 [get_ports clk]
