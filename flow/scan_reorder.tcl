# Scan chain order by clock branch

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Links between clock gates are what hold repair pads: before this stage, 4,239 of 4,955 hold misses on
# the global routes were scan links across gates, and none was a link within one leaf. Each chain keeps its
# flops, length and ports, and is ordered again by clock gate, then leaf net, then place.

# A step to a leaf under another gate counts as 60 um further
# With 60 um, a chain changes gate about 500 times and its wire grows 8% over ordering by gate first; a
# gate-first order changed gate 370 times.
set gate_penalty [expr {60 * $dbu}]

# Chain membership from the stitch
set members [dict create]
set channel [open $build_dir/scan_chains.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain position name
    dict lappend members $chain $name
}
close $channel
if {[dict size $members] != 8} {
    error "scan_chains.tsv holds [dict size $members] chains"
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gate above a leaf net, or root
set gate_of_net [dict create]
proc clock_gate_above {net} {
    global gate_of_net
    set start $net
    set gate root
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[dict exists $gate_of_net $net]} {
            set gate [dict get $gate_of_net $net]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate"
        }
        set net [$input getNet]
    }
    dict set gate_of_net $start $gate
    return $gate
}

# Net that feeds the first flop of a chain: follow the scan input through its buffers
proc chain_feed {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[is_repeater $inst]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no scan flop behind $port_name"
}

# Pin that takes the last flop's output towards the scan output
# The walk back from the port stops below a repeater that serves other loads too, such as one that timing
# repair put on the last flop's output, because moving its input would move those loads as well.
proc chain_exit {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set exit ""
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            if {$exit eq ""} {
                error "$port_name is driven by a flop without a buffer"
            }
            return $exit
        }
        if {![is_repeater $inst]} break
        set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        if {$exit ne "" && ($loads != 1 || [llength [$net getBTerms]] > 0)} {
            return $exit
        }
        set exit [$inst findITerm A]
        set net [$exit getNet]
    }
    error "no scan flop ahead of $port_name"
}

# Nearest-neighbour order of items {key x y ...}, from a point, ending with the item nearest another point
proc nearest_order {items x y {end_x ""} {end_y ""}} {
    set last {}
    if {$end_x ne "" && [llength $items] > 1} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $end_x) + abs([lindex $item 2] - $end_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set last [list [lindex $items $best]]
        set items [lreplace $items $best $best]
    }
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        set items [lreplace $items $best $best]
        lassign [lrange $item 1 2] x y
    }
    concat $order $last
}

proc centroid {key flops} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    list $key [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Buffer a long link at its source
# A link is taken from the flop's functional output, so an unbuffered long link hangs its whole wire on a
# functional net: after the leaf order, links of up to 300 um loaded engine registers with about 58 fF.
# A buffer beside the source flop leaves that net one pin. From 20 um on, a link's wire outweighs the
# few femtofarads of a register's functional loads.
set link_buffer_length [expr {20 * $dbu}]
set link_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set link_buffers 0
proc buffer_link {net x y} {
    global block link_buffer_master link_buffers
    set name "scan_link_buffer_$link_buffers"
    set buffer [odb::dbInst_create $block $link_buffer_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr link_buffers
    return $output
}

# Order each chain and link it again
# The new order goes to a file of its own, because this stage reads the stitch's chains on every run.
set chain_file [open $build_dir/scan_order.tsv w]
puts $chain_file "chain\tposition\tinstance"
set wire_length 0
set crossings 0
set leaf_changes 0
for {set chain 0} {$chain < 8} {incr chain} {
    set feed [chain_feed "scan_in\[$chain\]"]
    set exit [chain_exit "scan_out\[$chain\]"]

    # Group the flops by gate and leaf
    set by_gate [dict create]
    set leaf_flops [dict create]
    foreach name [dict get $members $chain] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_scan_flop $inst]} {
            error "chain $chain member $name is no scan flop"
        }
        set leaf [[$inst findITerm CLK] getNet]
        set gate [clock_gate_above $leaf]
        set leaf_name [$leaf getName]
        if {![dict exists $by_gate $gate] || $leaf_name ni [dict get $by_gate $gate]} {
            dict lappend by_gate $gate $leaf_name
        }
        dict lappend leaf_flops $leaf_name [list $inst {*}[center $inst]]
    }

    # Visit leaves, each time the nearest next, where a leaf under another gate counts as further away
    # by the gate penalty; the leaf nearest the scan output comes last.
    lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed x y
    lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] placed end_x end_y
    set leaf_items {}
    dict for {gate leaves} $by_gate {
        foreach leaf $leaves {
            lappend leaf_items [concat [centroid $leaf [dict get $leaf_flops $leaf]] [list $gate]]
        }
    }
    set last [lindex [nearest_order $leaf_items $end_x $end_y] 0]
    set leaf_items [lsearch -all -inline -not -exact $leaf_items $last]
    set order {}
    set gate ""
    set leaf_order {}
    while {[llength $leaf_items] > 0} {
        set best 0
        set best_cost -1
        set index 0
        foreach item $leaf_items {
            set cost [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {[lindex $item 3] ne $gate} {
                set cost [expr {$cost + $gate_penalty}]
            }
            if {$best_cost < 0 || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set item [lindex $leaf_items $best]
        set leaf_items [lreplace $leaf_items $best $best]
        lappend leaf_order $item
        lassign [lrange $item 1 3] x y gate
    }
    lappend leaf_order $last
    lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed x y
    set gate ""
    foreach item $leaf_order {
        if {[lindex $item 3] ne $gate} {
            incr crossings
            set gate [lindex $item 3]
        }
        set flops [dict get $leaf_flops [lindex $item 0]]
        set ends [expr {$item eq $last ? [list $end_x $end_y] : {}}]
        foreach flop [nearest_order $flops $x $y {*}$ends] {
            lappend order [lindex $flop 0]
            lassign [lrange $flop 1 2] x y
        }
        incr leaf_changes
    }
    incr leaf_changes -1
    incr crossings -1

    # Link from the scan input through the new order to the scan output
    set previous $feed
    lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed last_x last_y
    set position 0
    foreach inst $order {
        lassign [center $inst] x y
        set input [$inst findITerm SI]
        $input disconnect
        if {$position > 0 && abs($x - $last_x) + abs($y - $last_y) >= $link_buffer_length} {
            set previous [buffer_link $previous $last_x $last_y]
        }
        $input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_QN"]
            $output connect $previous
        }
        incr wire_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
        puts $chain_file "$chain\t$position\t[$inst getName]"
        incr position
    }
    $exit disconnect
    $exit connect $previous
    puts [format "scan reorder: chain %d, %d flops under %d gates, %d gate changes and %d leaf changes so far" \
        $chain [llength $order] [dict size $by_gate] $crossings $leaf_changes]
}
close $chain_file

# Remove repeaters and nets that the old links left without loads
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [$inst isFixed]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL"} {
            set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
            if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts [format "scan reorder: %d gate changes and %d leaf changes in all, %.0f um of chain wire, %d repeaters left without loads removed" \
    $crossings $leaf_changes [expr {double($wire_length) / $dbu}] $removed]
puts "scan reorder: $link_buffers links of 20 um or more buffered at their source"

# Legalize the link buffers
detailed_placement
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
set channel [open $report_dir/scan_reorder.txt w]
puts $channel "gate_changes $crossings"
puts $channel "leaf_changes $leaf_changes"
puts $channel [format "chain_wire_um %.0f" [expr {double($wire_length) / $dbu}]]
puts $channel "repeaters_removed $removed"
puts $channel "link_buffers $link_buffers"
close $channel

save_stage
