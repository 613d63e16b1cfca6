# the clock at 600 ps instead of 847
s/^create_clock -name clk -period 847 /create_clock -name clk -period 600 /
