# Timing, repairs and reports foretell sign-off: its factors on top of the
# derates of the constraints. The port delays are fixed budgets, not shares
# of the period, so they do not grow with a missed clock.
set_signoff_aim -ports 0

# Setup repair goes on past a missed worst end and closes the ends in reach.
# Area is cheap here: the channels and the slice rows have room.
set_opt_config -close_reachable 1 -area_per_period 20
