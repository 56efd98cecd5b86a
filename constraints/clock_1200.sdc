# 1,200 MHz speed grade: the core clock, in ps. The functional constraints
# count every other time from it.
create_clock -name clk -period 833 [get_ports clk]
