# reset gates stay provable for the equivalence check
set_opt_config -keep_reset_gates 1
