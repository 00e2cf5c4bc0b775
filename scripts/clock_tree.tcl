# Clock insertion, skew and macro lead
#
# Register skew is bounded at 60 ps, so that a register clocked half of it early keeps the macros' 50 ps
# input hold within their 80 ps lead.

set skew_limit 60.0
set clock_name clk

proc fail {message} {
    puts "clock: FAIL, $message"
    exit 1
}

# Find the inputs
foreach {variable fallback} {CHECK_DEF build/flow/final.def CHECK_SPEF build/flow/final.spef
                             CHECK_SDC constraints/func.sdc} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $fallback}]
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set input($variable) $path
}

# Read the views, the routed design and its parasitics at one corner, slow unless CHECK_CORNER says fast
source flow/kit.tcl
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
switch $corner {
    slow { set corner_libs $slow_libs }
    fast { set corner_libs $fast_libs }
    default { fail "CHECK_CORNER must be slow or fast, not $corner" }
}
puts "clock: reading $input(CHECK_DEF) and $input(CHECK_SPEF)"
if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $corner_libs $macro_libs] {
        read_liberty $lib
    }
    puts "clock: views read"
    read_def $input(CHECK_DEF)
    puts "clock: design read"
    set clock_tree_built 1
    read_sdc $input(CHECK_SDC)
    set_propagated_clock [all_clocks]

    # Read the parasitics of the clock nets alone, which are all that clock pin arrivals depend on
    set build_dir [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/checks"}]
    file mkdir $build_dir
    set clock_nets [lsort -unique [lmap net [sta::find_all_clk_nets] { $net getName }]]
    set list_file [open $build_dir/clock_nets.txt w]
    puts $list_file [join $clock_nets "\n"]
    close $list_file
    puts "clock: [llength $clock_nets] clock nets, [exec python3 scripts/spef_subset.py $input(CHECK_SPEF) \
        $build_dir/clock_nets.txt $build_dir/clock_nets.spef]"
    read_spef $build_dir/clock_nets.spef
    puts "clock: parasitics read"
} message]} {
    fail "cannot read the design: $message"
}
if {[llength [get_clocks -quiet $clock_name]] != 1} {
    fail "no clock $clock_name in $input(CHECK_SDC)"
}

# Measure the tree itself, without the derates of the constraints
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells -quiet [lmap master $macro_masters { string cat */ $master }]]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells -quiet [lmap master $macro_masters { string cat */ $master }]]

# Collect the clock pin arrivals of registers and macros
set register_arrivals {}
set macro_arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins -clock $clock_name] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_masters} {
        lappend macro_arrivals [list [get_full_name $pin] $arrival]
    } else {
        lappend register_arrivals $arrival
    }
}
if {$unclocked} {
    fail "$unclocked clock pins without an arrival"
}
if {[llength $register_arrivals] == 0 || [llength $macro_arrivals] == 0} {
    fail "found [llength $register_arrivals] register and [llength $macro_arrivals] macro clock pins"
}

# Summarize the registers
set sorted [lsort -real $register_arrivals]
set first [lindex $sorted 0]
set last [lindex $sorted end]
set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
set skew [expr {$last - $first}]
set macro_values [lsort -real [lmap entry $macro_arrivals { lindex $entry 1 }]]

puts "clock: $corner corner, rising edge, derates off, times in ps"
puts [format "clock: %-10s %6s %8s %8s %8s %8s" group pins min mean max spread]
puts [format "clock: %-10s %6d %8.1f %8.1f %8.1f %8.1f" registers [llength $sorted] $first $mean $last $skew]
puts [format "clock: %-10s %6d %8.1f %8.1f %8.1f %8.1f" macros [llength $macro_values] \
    [lindex $macro_values 0] [expr {[tcl::mathop::+ {*}$macro_values] / [llength $macro_values]}] \
    [lindex $macro_values end] [expr {[lindex $macro_values end] - [lindex $macro_values 0]}]]

# List each macro's lead over the mean register arrival
puts [format "clock: %-48s %8s %8s" "macro clock pin" arrival lead]
set late {}
foreach entry [lsort -index 0 $macro_arrivals] {
    lassign $entry name arrival
    set lead [expr {$mean - $arrival}]
    puts [format "clock: %-48s %8.1f %8.1f" $name $arrival $lead]
    if {$lead <= 0.0} {
        lappend late $name
    }
}

puts [format "clock: insertion %.1f ps, register skew %.1f ps (limit %.0f)" $last $skew $skew_limit]
set failed 0
if {$skew > $skew_limit} {
    puts "clock: FAIL, register skew above the limit"
    set failed 1
}
if {[llength $late]} {
    puts "clock: FAIL, [llength $late] of [llength $macro_arrivals] macros not ahead of the registers"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "clock: PASS"
