s/^create_clock -name clk -period 1176 /create_clock -name clk -period 1000 /
