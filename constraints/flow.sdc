# Layout

# Time the functional clock with scan_en free, so that shift paths get their hold repair
# together with the capture paths. Sign-off times each mode on its own.
set clock_period 1000
source constraints/clock.tcl
# Drive and load before the first arrival that ports.tcl asks for (see func.sdc).
source constraints/drive.tcl
source constraints/ports.tcl

# Scan ports, with an ingress budget at the functional period
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
