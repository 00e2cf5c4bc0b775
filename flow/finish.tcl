# Finishing

source flow/setup.tcl
source flow/handoff.tcl

# Fill the rows, keeping the taps
# Each threshold flavor has its own fill, which continues the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
save_stage

# Write the hand-off files and time the extracted layout
# The constraints are read again so that the port budgets count from the extracted clock arrivals.
write_handoff
read_constraints
report_layout finish
