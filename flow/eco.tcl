# Timing ECO on the routed layout

source flow/setup.tcl
source flow/handoff.tcl
source flow/reroute.tcl

set block [ord::get_db_block]

# Time the finished layout on its extracted wires
# The layout is extracted afresh, because the hand-off SPEF may come from an earlier ECO.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_start.spef
}
read_constraints
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# Keep a hold margin of 3 ps over this extraction
# The sign-off extraction gave up to 1.6 ps less hold slack at the fast corner than this one, on scan links
# between gated clock branches, so a layout that only just meets hold here can fail there.
set hold_margin 3.0
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limit_violations]

# Keep the finished layout where nothing fails
if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $limit_violations == 0} {
    puts "eco: nothing to repair"
    save_stage
    exit
}

# Note each net's pins and where they stand
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set places {}
        foreach iterm [$net getITerms] {
            lappend places [$iterm getName /] [[$iterm getInst] getLocation]
        }
        dict set pins [$net getName] $places
    }
    return $pins
}

# Repair on the extracted wires, with new and moved nets on global routes
# Hold repair may use the kit's delay cells, as in the route stage.
remove_fillers
set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and route those nets again
set rerouted 0
dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# Route in detail, signals on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
reroute_violations $report_dir/eco_drc.rpt eco

# Fill again and write the hand-off files
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
save_stage
write_handoff
read_constraints
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: after, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_layout eco
