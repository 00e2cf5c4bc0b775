# Scan shift mode

set clock_period 10000
source constraints/clock.tcl
# Drive and load before the first arrival that ports.tcl asks for (see func.sdc).
source constraints/drive.tcl
source constraints/ports.tcl

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports
# They keep their functional budgets, which a 10 ns period meets with room, so that no input of this
# mode is left untimed and taken for an asynchronous one.
