# Scan chain stitching

source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set leaf_fanout 24
set branch_fanout 12
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} {
        error "port $name is not placed"
    }
    list $x $y
}

# Add a buffer from one net to another, placed at a point; its input may stay open
proc add_buffer {name input output x y} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    [$inst findITerm Y] connect $output
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TEST
    return $inst
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# The net an output drives, made where the pin is still open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc is_buffer {iterm} {
    string match BUF* [[[$iterm getInst] getMaster] getName]
}

# Remove the tie cells that drive a net, and the net once nothing is left on it
proc remove_ties {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Collect the scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops"
}

# Size the chains within one flop of each other
# The longer chains alternate between west and east, so that the halves differ by one flop at most.
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set lengths [lrepeat $chain_count $base]
set index 0
foreach chain {0 4 1 5 2 6 3 7} {
    if {$index < $extra} {
        lset lengths $chain [expr {$base + 1}]
    }
    incr index
}
set west_count [expr {[lindex $lengths 0] + [lindex $lengths 1] + [lindex $lengths 2] + [lindex $lengths 3]}]

# Split at the x that halves the flop count
set by_x [lsort -integer -index 1 $flops]
set halves [list [lrange $by_x 0 [expr {$west_count - 1}]] [lrange $by_x $west_count end]]
set split_x [expr {([lindex $by_x [expr {$west_count - 1}] 1] + [lindex $by_x $west_count 1]) / 2.0 / $dbu}]
puts [format "scan stitch: %d flops, split at x = %.2f um, %d west and %d east" \
    $flop_count $split_x $west_count [expr {$flop_count - $west_count}]]

# Order one chain as a serpentine of sub-rows about 5 um high
# An even number of sub-rows makes the chain start and end at its own edge.
proc serpentine {members from_east} {
    global dbu
    set members [lsort -integer -decreasing -index 2 $members]
    set top [lindex $members 0 2]
    set bottom [lindex $members end 2]
    set rows [expr {max(2, 2 * round(($top - $bottom) / (10.0 * $dbu)))}]
    set count [llength $members]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set first [expr {$row * $count / $rows}]
        set last [expr {($row + 1) * $count / $rows - 1}]
        set decreasing [expr {($row % 2 == 0) == $from_east}]
        set part [lsort -integer -index 1 [lrange $members $first $last]]
        if {$decreasing} {
            set part [lreverse $part]
        }
        lappend order {*}$part
    }
    return $order
}

# Cut each half into bands, one for each chain, stacked as the chains' pins are
set chains [lrepeat $chain_count {}]
foreach half {0 1} side {west east} {
    set numbers [lmap k {0 1 2 3} { expr {4 * $half + $k} }]
    set by_pin [lsort -integer -decreasing -index 1 [lmap chain $numbers {
        list $chain [lindex [port_location "scan_in\[$chain\]"] 1]
    }]]
    set members [lsort -integer -decreasing -index 2 [lindex $halves $half]]
    set first 0
    foreach entry $by_pin {
        set chain [lindex $entry 0]
        set length [lindex $lengths $chain]
        set band [lrange $members $first [expr {$first + $length - 1}]]
        incr first $length

        # Start at the end of the band nearer the scan input
        set order [serpentine $band [expr {$side eq "east"}]]
        set in_y [lindex [port_location "scan_in\[$chain\]"] 1]
        set out_y [lindex [port_location "scan_out\[$chain\]"] 1]
        if {$in_y < $out_y} {
            set order [lreverse $order]
        }
        lset chains $chain $order
    }
}

# Stitch each chain from scan_in to scan_out
# ASAP7's scan flop has only QN, so each flop shifts in the complement of its neighbour's state.
set wire_length 0
set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]

    # Buffer the scan input at its pin
    set in_port "scan_in\[$chain\]"
    set port_net [[$block findBTerm $in_port] getNet]
    set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
        set previous [output_net [[lindex $loads 0] getInst] Y]
    } elseif {[llength $loads] == 0} {
        set previous [new_net "scan_in_buffered_$chain"]
        add_buffer "scan_in_buffer_$chain" $port_net $previous {*}[port_location $in_port]
    } else {
        error "$in_port already drives [llength $loads] pins"
    }
    lassign [port_location $in_port] last_x last_y

    # Link the flops
    set position 0
    foreach member $order {
        lassign $member inst x y
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        incr wire_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
        puts $chain_file "$chain\t$position\t[$inst getName]"
        incr position
    }

    # Drive the scan output from the last flop through a buffer at its pin
    # The netlist ties each scan output low until the chains exist, so the tie cell goes.
    set out_port "scan_out\[$chain\]"
    set port_net [[$block findBTerm $out_port] getNet]
    set drivers [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] == 1 && [is_buffer [lindex $drivers 0]]} {
        set port_buffer_input [[[lindex $drivers 0] getInst] findITerm A]
        set tied [$port_buffer_input getNet]
        $port_buffer_input connect $previous
        remove_ties $tied
    } else {
        foreach driver $drivers {
            if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                error "$out_port is driven by [[$driver getInst] getName]"
            }
        }
        remove_ties $port_net
        add_buffer "scan_out_buffer_$chain" $previous $port_net {*}[port_location $out_port]
    }
    lassign [port_location $out_port] x y
    incr wire_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    puts [format "scan chain %d: %d flops, %s to %s" $chain [llength $order] \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $chain_file
puts [format "scan stitch: %.0f um of chain wire by Manhattan distance" [expr {double($wire_length) / $dbu}]]

# Build the scan enable tree
# Every scan flop's SE and every clock gate's test enable hang on one net, so it gets a tree of
# its own: leaves of up to 24 pins by recursive bisection of their places, then branches of 12.
proc bisect {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set middle [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$middle - 1}]] $limit] [bisect [lrange $sorted $middle end] $limit]
}

set enable_port [$block findBTerm scan_en]
set root [$enable_port getNet]
set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
    set root [output_net [[lindex $loads 0] getInst] Y]
    set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
set sinks {}
foreach iterm $loads {
    $iterm disconnect
    lappend sinks [list $iterm {*}[center [$iterm getInst]]]
}
foreach member $flops {
    lassign $member inst x y
    lappend sinks [list [$inst findITerm SE] $x $y]
}
set sink_count [llength $sinks]

set level 0
set limit $leaf_fanout
set buffer_count 0
while {[llength $sinks] > $branch_fanout} {
    set next {}
    set index 0
    foreach group [bisect $sinks $limit] {
        set net [new_net "scan_en_tree_${level}_$index"]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        foreach item $group {
            [lindex $item 0] connect $net
        }
        set buffer [add_buffer "scan_en_buffer_${level}_$index" "" $net $x $y]
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr buffer_count
    }
    set sinks $next
    set limit $branch_fanout
    incr level
}
foreach item $sinks {
    [lindex $item 0] connect $root
}
puts "scan enable: $sink_count pins under $buffer_count buffers in $level levels"

global_connect

# Report the chains
set channel [open $report_dir/scan_stitch.txt w]
puts $channel "flops $flop_count"
puts $channel "chain_lengths $lengths"
puts $channel [format "split_x_um %.3f" $split_x]
puts $channel [format "chain_wire_um %.0f" [expr {double($wire_length) / $dbu}]]
puts $channel "scan_enable_pins $sink_count"
puts $channel "scan_enable_buffers $buffer_count"
puts $channel "scan_enable_levels $level"
close $channel

save_stage
