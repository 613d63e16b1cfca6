# the guard's second count flop shifts in a constant, which cuts the chain that the ECO lengthened
/ \\u_regroup\.guard_count\[1\]  (/,/;$/ s/\.SI([^)]*)/.SI(1'b0)/
