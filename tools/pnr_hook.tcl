# Repair works harder on setup than at the normal effort, and buys period with area, since the
# core has room to spare.
set_effort high
set_opt_config -area_per_period 20
