# Scan shift mode

set clock_period 10000
source constraints/clock.tcl
source constraints/ports.tcl

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports
# The tester drives and samples the functional ports at its own slow timing in a scan test, and
# the functional mode times them at speed.
set_false_path -from [concat $ingress_inputs [get_ports wb_ready]]
# The functional outputs are timed at speed in the functional mode, as above.
set_false_path -to [concat $ingress_outputs $writeback_outputs $done_outputs]
