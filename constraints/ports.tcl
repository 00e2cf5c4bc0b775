# Functional ports

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress, cores 0 and 1 west, 2 and 3 east
set ingress_inputs [get_ports {in*_valid in*_data[*] in*_kind[*]}]
set ingress_outputs [get_ports {in*_ready}]
set_input_delay {*}$outside -max 400 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# Write-back, south
# wb_ready is the one input that is not registered at its pin: it drives the load enables of
# the write-back register and its skid buffer, so its 500 ps budget leaves about 470 ps for
# the buffer tree to those enables.
set writeback_outputs [get_ports {wb_valid wb_data[*] wb_kind[*] wb_x[*] wb_y[*] wb_beat[*] wb_mask[*] wb_pic[*]}]
set_input_delay {*}$outside -max 500 [get_ports wb_ready]
set_input_delay {*}$outside -min 0 [get_ports wb_ready]
set_output_delay {*}$outside -max 550 $writeback_outputs
set_output_delay {*}$outside -min 0 $writeback_outputs

# Boundary-done events, north
set done_outputs [get_ports {done_valid done_kind[*] done_code[*] done_pic[*] done_x[*] done_y[*]}]
set_output_delay {*}$outside -max 500 $done_outputs
set_output_delay {*}$outside -min 0 $done_outputs

# Reset
# rst_n is asynchronous to clk and enters the three-flop synchronizer, so its path to the first
# stage is bounded by a delay limit instead of a port budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves a change of rst_n in any cycle, so no hold check applies from it.
set_false_path -hold -from [get_ports rst_n]
