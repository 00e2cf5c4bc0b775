# Functional mode, apart from the ports' drive and load

set clock_period 1000
source constraints/clock.tcl

# Hold scan_en low, as in functional operation, so that only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl

# Scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
# The chains carry no data while scan_en is low, and the shift mode times these ports.
set_false_path -from $scan_inputs
# The chain ends are read only in shift, which the shift mode times.
set_false_path -to $scan_outputs
