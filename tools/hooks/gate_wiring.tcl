# the router's own check of the routed metal: opens, dead ends, rings and joints
with_output_to_variable wiring_text {set wiring_faults [check_wiring]}
