# reset gates stay provable for the equivalence check
set_opt_config -keep_reset_gates 1

# the top's worst paths are logic from the ports, which repair cannot mend, and it then stops short of the wire
# paths that it can; cell area counts for little here, with three times the cells' area free
set_opt_config -close_reachable 1 -area_per_period $area_per_period
