# Router violations left after detailed routing

# Names of the nets in a router report's violations
proc violation_nets {report} {
    set names {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names $name
                }
            }
        }
    }
    close $channel
    return [lsort -unique $names]
}

# Route the nets of any violation left again from scratch, twice at most
# A detailed route on this crowded layout can end with shorts and spacing faults that its own rounds only
# move about, which extraction then refuses. Their nets' wires are taken off, and the nets get new global
# routes and are routed in detail again.
proc reroute_violations {report stage} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 2} {incr round} {
        set nets {}
        foreach name [violation_nets $report] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend nets $net
        }
        if {[llength $nets] == 0} break
        puts "$stage: round $round, [llength $nets] nets of router violations routed anew"
        global_route -start_incremental
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
            -output_drc $report -droute_end_iter 64 -verbose 1
    }
}
