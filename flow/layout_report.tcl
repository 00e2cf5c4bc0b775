# Timing report of a hand-off layout

# The hand-off files are timed in a session of their own, so that nothing of the session that wrote
# them stays in the figures.
source flow/kit.tcl
source flow/handoff.tcl
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]

# Read the layout with both corners
read_corner_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final.def
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
read_sdc $sdc_file

# Report
puts [format "layout_report: %s, setup %.1f ps, hold %.1f ps" $build_dir [sta::worst_slack -max] [sta::worst_slack -min]]
report_layout final
