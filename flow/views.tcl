# Abstract views

# Each corner's timing view is written in a session of its own, because a session with several corners gives
# the fast view the slow clock-to-output.
source flow/kit.tcl
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set views_sdc [expr {[info exists ::env(FLOW_VIEWS_SDC)] ? $::env(FLOW_VIEWS_SDC) : "constraints/func.sdc"}]
switch $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    typical { set libs $typical_libs }
    default { error "FLOW_CORNER must be slow, fast or typical" }
}

# Read the hand-off layout with this corner's views
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final.def
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $views_sdc

# Write the timing view
write_timing_model -library_name dbf_stitcher_$corner $build_dir/dbf_stitcher_$corner.lib
puts "views: wrote $build_dir/dbf_stitcher_$corner.lib"

# Write the layout abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/dbf_stitcher.lef
    puts "views: wrote $build_dir/dbf_stitcher.lef"
}
