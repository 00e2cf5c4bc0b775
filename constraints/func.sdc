# Functional mode

# Drive and load come before anything asks the timer for an arrival (ports.tcl asks for the
# clock's mean arrival): from the first arrival on, the timer keeps each net's reduced model,
# which a later set_load or set_driving_cell does not reach.
source constraints/drive.tcl
source constraints/functional.tcl
