/^  PIN clk$/,/^  END clk$/s/RECT .*;/RECT  50 50 50.024 50.5 ;/
