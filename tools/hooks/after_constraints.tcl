# Timing, repairs and reports read the design as sign-off does: tables and
# the constraints' derates alone, with no share for a stage's quiet edge and
# no crosstalk, since sign-off times one set of extracted parasitics without
# coupling. The port delays stay fixed budgets, not shares of the period.
set_signoff_aim -placed

# Area is cheap here: the channels and the slice rows have room.
set_opt_config -area_per_period 20
