# Abstract views

# Each corner's timing view is written in a session of its own, because a session with several corners gives
# the fast view the slow clock-to-output. The views read constraints/views.sdc, which sets no driving cell
# on the inputs, because a timing model counts that cell into every arc from an input.
source flow/kit.tcl
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set views_sdc [expr {[info exists ::env(FLOW_VIEWS_SDC)] ? $::env(FLOW_VIEWS_SDC) : "constraints/views.sdc"}]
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

# List the view's arcs that rest on the SRAM timing
# The macros have a typical view only, so a port arc that starts or ends at a macro pin, or a minimum
# period set by a macro path, is an estimate at this corner. The hand-off marks the view from this list.
set macro_cells [get_cells -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input && name != clk"]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
set macro_pins [lmap pin [get_pins -of_objects $macro_cells] { get_full_name $pin }]
set input_ports [lmap port [all_inputs] { get_full_name $port }]
set output_ports [lmap port [all_outputs] { get_full_name $port }]

set sram_arcs [open $build_dir/dbf_stitcher_$corner.sram.tsv w]
puts $sram_arcs "arc\tpin\tdetail"
foreach pin [get_fanin -to $macro_inputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {$name in $input_ports} {
        puts $sram_arcs "input\t$name\treaches a macro input"
    }
}
foreach pin [get_fanout -from $macro_outputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {$name in $output_ports} {
        puts $sram_arcs "output\t$name\tdriven from a macro output"
    }
}

# Find the path that sets the minimum period
set worst [lindex [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 -sort_by_slack] 0]
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
set on_macro [expr {$start in $macro_pins || $end in $macro_pins}]
puts $sram_arcs "minimum_period\tclk\t[expr {$on_macro ? {macro path} : {register path}}] $start to $end, slack [format %.1f [get_property $worst slack]]"
close $sram_arcs
puts "views: wrote $build_dir/dbf_stitcher_$corner.sram.tsv"

# Write the layout abstract once, with the slow view
# Each occupied layer is covered whole; scripts/abstract_pins.py then opens the pins on it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/dbf_stitcher_cover.lef
    puts "views: wrote $build_dir/dbf_stitcher_cover.lef"
}
