# Routing

source flow/setup.tcl

set block [ord::get_db_block]

# Leave room on the lower layers for pin access
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally and repair timing on the routes
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

# Time the ports against the clock arrivals on the global routes
read_constraints
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Route again over the repaired placement
global_route -start_incremental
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
