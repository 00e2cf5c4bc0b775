# Constraint, macro and supply checks of a placed design

source flow/kit.tcl

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "stitch"}]
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : {func constraints/func.sdc shift constraints/shift.sdc flow constraints/flow.sdc}}]
set report_dir $build_dir/reports
file mkdir $report_dir
set failures 0
set report [open $report_dir/check_placed_$stage.txt w]

proc verdict {passed name detail} {
    global failures report
    set line "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    puts $line
    puts $report $line
    if {!$passed} {
        incr failures
    }
}

proc some {items} {
    set shown [join [lrange $items 0 4] ", "]
    expr {[llength $items] > 5 ? "$shown and [expr {[llength $items] - 5}] more" : $shown}
}

puts "check placed: $build_dir/$stage.odb"
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set libraries [lmap library [get_libs *] { get_name $library }]

# Record every object query of the constraints that finds nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [original_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY [lindex $args end]"
        }
        return $found
    }]
}

# Read each mode into a scene of its own
foreach {mode sdc} $modes {
    set unmatched {}
    read_sdc -mode $mode $sdc
    define_scene $mode -mode $mode -liberty $libraries
    verdict [expr {![llength $unmatched]}] "constraints/$mode" \
        [expr {[llength $unmatched] ? "match nothing: [some $unmatched]" : "every query of $sdc matches"}]
}

# List what the timer's own check finds untimed in a mode
# check_setup names inputs and outputs without a delay, registers without a clock,
# unconstrained endpoints, loops and stray generated clocks.
proc untimed {mode} {
    global report_dir stage
    set_mode $mode
    set setup_report $report_dir/check_setup_${stage}_$mode.txt
    check_setup -verbose > $setup_report
    set channel [open $setup_report]
    set found {}
    set kind ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
            continue
        }
        if {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
            dict lappend found $kind $name
        }
    }
    close $channel
    return $found
}

# Take a port or pin as bounded where a set_max_delay times its path
proc bounded {name} {
    set object [get_ports -quiet $name]
    set side -from
    if {![llength $object]} {
        set object [get_pins -quiet $name]
        set side -to
    }
    if {![llength $object]} {
        return 0
    }
    with_output_to_variable text { report_checks $side $object -path_delay max }
    string match "*max_delay*" $text
}

# Hold the sign-off modes together, and the layout's mode alone
# An item that one sign-off mode leaves untimed passes when the other times it, as the
# shift mode leaves the functional ports to the functional mode.
foreach {group members} {sign-off {func shift} layout {flow}} {
    set counts {}
    foreach mode $members {
        dict for {kind names} [untimed $mode] {
            foreach name $names {
                dict incr counts "$kind\t$name"
            }
        }
    }
    set loose {}
    dict for {item count} $counts {
        lassign [split $item "\t"] kind name
        if {$count == [llength $members] && ![bounded $name]} {
            lappend loose "$name ($kind)"
        }
    }
    verdict [expr {![llength $loose]}] "unconstrained/$group" \
        [expr {[llength $loose] ? "[llength $loose] untimed in [join $members { and }]: [some $loose]" : "check_setup leaves nothing untimed in [join $members { and }]"}]
}

# Hold every macro to a legal place
# It must be fixed, inside the core, on the manufacturing grid, in a plain orientation and
# clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend illegal "$name is turned [$inst getOrient]"
    }
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name} {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend illegal "$name overlaps [$other getName]"
            }
        }
    }
}
verdict [expr {[llength $macros] == 17 && ![llength $illegal]}] macros \
    [expr {[llength $illegal] ? [some $illegal] : "[llength $macros] macros placed legally"}]

# Hold every supply pin to a supply net of its kind
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $open_supplies]}] supplies \
    [expr {[llength $open_supplies] ? "[llength $open_supplies] open: [some $open_supplies]" : "every supply pin is on its net"}]

# Check that each supply net is one connected grid
# Before detailed placement the cells are off their rows, so only the grid itself is judged.
set grid_options [expr {$stage in {floorplan scan place_global stitch} ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
    verdict $connected grid/$net [expr {$connected ? "connected $grid_options" : $message}]
}

close $report
puts "check placed: $failures failed, report in $report_dir/check_placed_$stage.txt"
exit [expr {$failures > 0}]
