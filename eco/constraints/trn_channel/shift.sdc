source constraints/trn_channel/shift.sdc

# LATE CHANGE
# Hold uncertainty and the data transition limit of the ECO revision; the
# clock path limit of 80 ps stands
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
