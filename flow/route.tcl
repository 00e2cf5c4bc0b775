# Routing

source flow/setup.tcl
source flow/reroute.tcl

# Leave room on the lower layers for pin access
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally, with estimates that follow the extraction rules
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt
foretell_extraction $kit_dir/rcx_patterns.rules
estimate_parasitics -global_routing

# Time the ports against the clock arrivals on the global routes
read_constraints
estimate_parasitics -global_routing

# Repair on the global routes, and route the changed nets again
# Hold repair may use the kit's delay cells, which the fractional-drive bar keeps out otherwise. One delay
# cell stands for several buffers on the short scan and input paths. Hold gets the ECO stage's margin here,
# so that the ECO stage finds little to repair on the extracted wires.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set before [llength [[ord::get_db_block] getInsts]]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3
set_dont_use $delay_cells
puts "route: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] hold buffers"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Check antennas on the global routes
# The kit's LEF states no antenna rules, so this is expected to find nothing.
check_antennas

# Route in detail, signals on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
reroute_violations $report_dir/route_drc.rpt route
check_antennas

# Report the stage
set violations 0
set channel [open $report_dir/route_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel
puts "route: $violations router violations"

save_stage
