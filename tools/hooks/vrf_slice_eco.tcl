# the router's repair weighs area against period; on the routed slice the last picoseconds are worth the area
set_opt_config -area_per_period 20
