# Self-contained constraints of one mode, for the hand-off

# The mode files in constraints/ count their port budgets from the mean register clock arrival, which
# the sign-off command's helper finds on the layout at read time. This session reads a mode file on the
# final layout with both corners, as the flow times it, and writes what it resolved to: each budget
# names the register clock pin that the helper chose as its reference. The written file sources
# nothing, so that an integrator can read it without this machine.
source flow/kit.tcl
set_thread_count 4
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : ""}]
set def_file [expr {[info exists ::env(FLOW_DEF)] ? $::env(FLOW_DEF) : "$build_dir/final.def"}]
if {$mode ni {func shift}} {
    error "FLOW_MODE must be func or shift"
}

# Read the final layout and its parasitics at both corners
read_corner_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file
set spef_file $build_dir/final.spef
if {[file exists $spef_file]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_file
    }
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write the resolved constraints, and refuse a budget left without its reference pin
set out $build_dir/dbf_stitcher_$mode.sdc
write_sdc -no_timestamp -digits 3 $out
set text [read [set handle [open $out]]]
close $handle
if {[regexp -line {^\s*source\s} $text]} {
    error "mode_sdc: $out sources a file"
}
set budgets [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
puts "mode_sdc: wrote $out, $budgets port budgets, $referenced of them with a reference pin"
if {$budgets == 0 || $referenced != $budgets} {
    error "mode_sdc: every port budget needs the reference pin of the built clock tree"
}
