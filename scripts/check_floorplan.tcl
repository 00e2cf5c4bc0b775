# Floorplan and scan checks of a placed design

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "stitch"}]
set failures 0

# Targets of the plan
set utilization_target 56.0
set utilization_tolerance 1.0
set keepout_um 1.0
set channel_range {4.0 16.0}
set flush_um 1.0
set chain_count 8
set leaf_fanout_limit 32
set top_signal_layer M7

proc verdict {passed name detail} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr failures
    }
}

proc some {items} {
    set shown [join [lrange $items 0 4] ", "]
    expr {[llength $items] > 5 ? "$shown and [expr {[llength $items] - 5}] more" : $shown}
}

puts "check floorplan: $build_dir/$stage.odb"
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Spoil a copy for a test case
if {[info exists ::env(CHECK_SPOIL)]} {
    puts "check floorplan: spoiled by $::env(CHECK_SPOIL)"
    source $::env(CHECK_SPOIL)
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
        lappend cells $inst
    }
}

# Check the utilization of cells after scan and macros
# The target sizes the core at the floorplan, so the buffers that timing repair adds later are
# told apart by their source type and left out.
set area 0.0
set repair_area 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getSourceType] eq "TIMING"} {
        set repair_area [expr {$repair_area + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.2f%% of a %.1f x %.1f um core (target %.0f%% +-%.0f), %.2f%% with the repair buffers" \
        $utilization [um [$core dx]] [um [$core dy]] $utilization_target $utilization_tolerance \
        [expr {100.0 * ($area + $repair_area) / $core_area}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 1.6) <= 0.02}] aspect [format "core width over height %.3f (target 1.6)" $aspect]

# Check the keep-outs
# No row may come within the keep-out of a macro, and once the cells are legal, no cell either.
proc near {box other margin} {
    expr {[$box xMin] - $margin < [$other xMax] && [$other xMin] < [$box xMax] + $margin &&
          [$box yMin] - $margin < [$other yMax] && [$other yMin] < [$box yMax] + $margin}
}
set margin [expr {round($keepout_um * $dbu) - 1}]
set crowded {}
foreach macro $macros {
    set box [$macro getBBox]
    foreach row [$block getRows] {
        if {[near $box [$row getBBox] $margin]} {
            lappend crowded "row [$row getName] at [$macro getName]"
        }
    }
}
set legal [expr {$stage ni {floorplan scan place_global stitch}}]
if {$legal} {
    foreach macro $macros {
        set box [$macro getBBox]
        foreach inst $cells {
            if {[near $box [$inst getBBox] $margin]} {
                lappend crowded "[$inst getName] at [$macro getName]"
            }
        }
    }
} else {
    puts "NOTE keepouts: the cells are not legal before detailed placement, so only the rows are judged"
}
verdict [expr {![llength $crowded]}] keepouts \
    [expr {[llength $crowded] ? [some $crowded] : "nothing within $keepout_um um of a macro"}]

# Check the pin sides
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
proc edge_of {bterm} {
    global die
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} {
        return unplaced
    }
    set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    lindex [lsort -integer -stride 2 -index 0 $gaps] 1
}
set plan {
    {^in[01]_} west
    {^in[23]_} east
    {^wb_} south
    {^done_} north
    {^(clk|rst_n|scan_en)$} south
    {^scan_(in|out)\[[0-3]\]$} west
    {^scan_(in|out)\[[4-7]\]$} east
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {pattern edge} $plan {
        if {[regexp $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set edge [edge_of $bterm]
    lassign [$bterm getFirstPinLocation] placed x y
    if {$wanted eq ""} {
        lappend misplaced "$name has no planned edge"
    } elseif {$edge ne $wanted} {
        lappend misplaced "$name on $edge, not $wanted"
    } elseif {[string match wb_* $name] && $x <= $die_centre} {
        lappend misplaced "$name west of the centre"
    } elseif {$name in {clk rst_n} && abs($x - $die_centre) > 0.1 * [$die dx]} {
        lappend misplaced "$name away from the centre"
    }
}
verdict [expr {![llength $misplaced]}] pins \
    [expr {[llength $misplaced] ? [some $misplaced] : "[llength [$block getBTerms]] pins on their planned edges"}]

# Find a macro's pin edge from its placed pins
proc pin_side {macro} {
    set sum 0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr count
        }
    }
    set box [$macro getBBox]
    expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}
}

# Check the north wall
# Its twelve macros stand flush with the north edge, lane after lane from the west, each lane
# in the order hbank0, hbank1, rec.
set wall {}
foreach lane {0 1 2 3} {
    foreach pattern [list "*g_hlane?$lane?.u_hbank0.u_ram" "*g_hlane?$lane?.u_hbank1.u_ram" "*g_hrec?$lane?.u_rec.u_ram"] {
        set found [lmap macro $macros { if {[string match $pattern [string map {\\ {}} [$macro getName]]]} { set macro } else continue }]
        if {[llength $found] != 1} {
            error "wall macro $pattern found [llength $found] times"
        }
        lappend wall [lindex $found 0]
    }
}
set faults {}
set previous ""
foreach macro $wall {
    set box [$macro getBBox]
    if {[um [expr {[$core yMax] - [$box yMax]}]] > $flush_um} {
        lappend faults "[$macro getName] is not flush north"
    }
    if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
        lappend faults "[$macro getName] is out of lane order"
    }
    set previous $macro
}
verdict [expr {![llength $faults]}] wall [expr {[llength $faults] ? [some $faults] : "12 macros flush north in lane order"}]

# Check the vertical group
# V0 to V3 and P4 stand flush south, west of the centre.
set group [lmap macro $macros { if {$macro ni $wall} { set macro } else continue }]
set faults {}
set lowest [tcl::mathfunc::min {*}[lmap macro $group { [$macro getBBox] yMin }]]
set group_east [tcl::mathfunc::max {*}[lmap macro $group { [$macro getBBox] xMax }]]
if {[um [expr {$lowest - [$core yMin]}]] > $flush_um} {
    lappend faults "the group is not flush south"
}
if {$group_east > $die_centre} {
    lappend faults "the group reaches east of the centre"
}
if {[llength $group] != 5} {
    lappend faults "[llength $group] macros, not 5"
}
verdict [expr {![llength $faults]}] vertical_group [expr {[llength $faults] ? [some $faults] : "5 macros flush south, west of the centre"}]

# Check that the pin edges face each other across a channel
# Every macro but P4 has a partner whose pin edge faces its own across a channel; P4's pins face
# the logic.
lassign $channel_range narrowest widest
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set side [pin_side $macro]
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$other eq $macro || $overlap < [$box dy] / 2} {
            continue
        }
        set gap [um [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]]
        if {$gap >= 0 && $gap <= $widest} {
            set partner [list $other $gap]
        }
    }
    set name [string map {\\ {}} [$macro getName]]
    if {[string match *u_vrec.u_ram $name]} {
        if {$partner ne ""} {
            lappend faults "$name faces [[lindex $partner 0] getName] instead of the logic"
        }
    } elseif {$partner eq ""} {
        lappend faults "$name ([$macro getOrient]) has no macro across its pin edge"
    } else {
        lassign $partner other gap
        if {[pin_side $other] eq $side || $gap < $narrowest} {
            lappend faults "$name ([$macro getOrient]) and [$other getName] ([$other getOrient]) share no pin channel"
        }
    }
}
verdict [expr {![llength $faults]}] macro_orientation \
    [expr {[llength $faults] ? [some $faults] : "pin edges face in pairs across channels of $narrowest to $widest um"}]

# Follow a net through buffers and inverters to the pins it ends on
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks_of [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

# Trace each chain from scan_in to scan_out
set scan_flops [lmap inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue }]
set lengths {}
set chained {}
set faults {}
set chain_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set xs {}
    while 1 {
        set sinks [sinks_of $net]
        set scan_sinks [lmap sink $sinks { if {[$sink getTypeName] eq "dbITerm" && [[$sink getMTerm] getName] eq "SI"} { set sink } else continue }]
        set ends [lmap sink $sinks { if {[$sink getTypeName] eq "dbBTerm" && [string match scan_out* [$sink getName]]} { set sink } else continue }]
        if {[llength $scan_sinks] == 1} {
            set inst [[lindex $scan_sinks 0] getInst]
            if {[dict exists $chained $inst]} {
                lappend faults "chain $chain loops at [$inst getName]"
                break
            }
            dict set chained $inst $chain
            incr length
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend faults "chain $chain stops at [$inst getName]"
                break
            }
        } elseif {[llength $scan_sinks] == 0 && [llength $ends] == 1} {
            set end [string map {\\ {}} [[lindex $ends 0] getName]]
            if {$end ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at $end"
            }
            break
        } else {
            lappend faults "chain $chain forks or stops after $length flops"
            break
        }
    }
    lappend lengths $length
    lappend chain_x $xs
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained} {
    lappend faults "$unchained scan flops are in no chain"
}
foreach inst $cells {
    if {[string match u_reset_sync.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend faults "the synchronizer flop [$inst getName] is a scan flop"
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
    lappend faults "lengths $lengths differ by more than one flop"
}
set west_count [tcl::mathop::+ {*}[lrange $lengths 0 3]]
set east_count [tcl::mathop::+ {*}[lrange $lengths 4 7]]
if {abs($west_count - $east_count) > 1} {
    lappend faults "$west_count flops west and $east_count east"
}
verdict [expr {![llength $faults]}] chains \
    [expr {[llength $faults] ? [some $faults] : "$chain_count chains of $shortest to $longest flops, $west_count west and $east_count east"}]

# Check the split between the halves
# The chains are cut at the global placement, so the halves part exactly there; later steps
# move some flops across, which is told.
set west_x [concat {*}[lrange $chain_x 0 3]]
set east_x [concat {*}[lrange $chain_x 4 7]]
set split [expr {([tcl::mathfunc::max {*}$west_x] + [tcl::mathfunc::min {*}$east_x]) / 2.0}]
set across [llength [lmap x $west_x { if {$x > $split} { set x } else continue }]]
if {$stage eq "stitch"} {
    verdict [expr {[tcl::mathfunc::max {*}$west_x] <= [tcl::mathfunc::min {*}$east_x]}] split \
        [format "chains 0 to 3 west and 4 to 7 east of x = %.2f um" [um $split]]
} else {
    puts [format "NOTE split: %d flops of chains 0 to 3 lie east of x = %.2f um since the stitch" $across [um $split]]
}

# Check the scan enable tree
# Every SE pin hangs on a tree of buffers and inverters from scan_en, no net of which drives
# more than a leaf's load.
set faults {}
set root [[$block findBTerm scan_en] getNet]
set reached {}
set waiting [list $root]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] > $leaf_fanout_limit} {
        lappend faults "[$net getName] drives [llength $loads] pins"
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend waiting [[$inst findITerm Y] getNet]
        } else {
            dict set reached $iterm 1
        }
    }
}
set missed 0
foreach inst [concat $scan_flops [lmap inst $cells { if {[string match ICG* [[$inst getMaster] getName]]} { set inst } else continue }]] {
    if {![dict exists $reached [$inst findITerm SE]]} {
        incr missed
    }
}
if {$missed} {
    lappend faults "$missed SE pins are off the tree"
}
verdict [expr {![llength $faults]}] scan_enable \
    [expr {[llength $faults] ? [some $faults] : "[dict size $reached] pins under a tree of at most $leaf_fanout_limit loads a net"}]

# Check the routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set lowest_layer [$block getMinRoutingLayer]
set highest_layer [$block getMaxRoutingLayer]
verdict [expr {$highest_layer == $top_level && $lowest_layer <= 2}] routing_layers \
    "signals on routing levels $lowest_layer to $highest_layer (M1 to $top_signal_layer planned)"

puts "check floorplan: $failures failed"
exit [expr {$failures > 0}]
