# Late change: a bypass side keeps its samples, the other side is filtered

source flow/kit.tcl
set_thread_count 4

# Folders
# The frozen layout stays where the flow wrote it; the change is built beside it.
set frozen_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set build_dir [expr {[info exists ::env(LATE_BUILD)] ? $::env(LATE_BUILD) : "build/late"}]
set report_dir $build_dir/reports
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
file mkdir $build_dir $report_dir

# Read the frozen layout and its constraints
read_corner_libraries
read_db $frozen_dir/eco.odb
set clock_tree_built 1
proc read_constraints {} {
    global sdc_file
    read_sdc $sdc_file
}
read_constraints
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
source flow/handoff.tcl

# Note each net's pins and where they stand
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set places {}
        foreach iterm [$net getITerms] {
            lappend places [$iterm getName /] [[$iterm getInst] getLocation]
        }
        dict set pins [$net getName] $places
    }
    return $pins
}

set before [net_pins]

# Find the side flags of the output select
# Each flag register holds its side's bypass flag and drives the select through its inverted output.
# The frozen select filters a side only when neither flag is set; after the change the P side's select
# must read q_keep as 0, and the Q side's must read p_keep as 0.
proc flag_net {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "late_change: no register $name"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "late_change: $name drives nothing"
    }
    return $net
}
set p_keep [flag_net {u_engine.u_edge_params.p_keep$_DFF_P_}]
set q_keep [flag_net {u_engine.u_edge_params.q_keep$_DFF_P_}]

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_loads {net} {
    lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

# Follow each flag through its buffers
# Nets that only repeat a flag are the flag itself; their register loads are scan links and stay.
proc flag_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [input_loads [lindex $nets $i]] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets {*}[output_nets $inst]
            }
        }
    }
    return $nets
}
set p_flag_nets [flag_nets $p_keep]
set q_flag_nets [flag_nets $q_keep]
set flag_ids [dict create]
foreach net $p_flag_nets { dict set flag_ids [$net getId] p }
foreach net $q_flag_nets { dict set flag_ids [$net getId] q }

# Collect the logic that reads the flags, up to the registers
set cone [dict create]
set queue {}
foreach net [concat $p_flag_nets $q_flag_nets] {
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $cone [$inst getId]]} continue
    dict set cone [$inst getId] $inst
    foreach net [output_nets $inst] {
        foreach iterm [input_loads $net] {
            if {![is_register [$iterm getInst]]} {
                lappend queue [$iterm getInst]
            }
        }
    }
}

# Find the side that each cell of that logic reaches
# A cell reaches P through the D pins of the e4_p registers and Q through those of e4_q. Anything else
# that the flags reach would mean the select is not where the specification puts it, so the stage stops.
proc register_side {iterm} {
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [string match {u_engine.e4_p*} $name]} {
        return P
    }
    if {$pin eq "D" && [string match {u_engine.e4_q*} $name]} {
        return Q
    }
    error "late_change: the side flags reach $name/$pin"
}

set reach [dict create]
proc reach_of {inst} {
    global reach
    set id [$inst getId]
    if {[dict exists $reach $id]} {
        return [dict get $reach $id]
    }
    set sides {}
    foreach net [output_nets $inst] {
        foreach iterm [input_loads $net] {
            set load [$iterm getInst]
            if {[is_register $load]} {
                lappend sides [register_side $iterm]
            } else {
                lappend sides {*}[reach_of $load]
            }
        }
    }
    set sides [lsort -unique $sides]
    dict set reach $id $sides
    return $sides
}

set shared {}
set p_only {}
set q_only {}
dict for {id inst} $cone {
    switch -- [reach_of $inst] {
        {P Q} { lappend shared $inst }
        P { lappend p_only $inst }
        Q { lappend q_only $inst }
        default { error "late_change: [$inst getName] reaches no e4 register" }
    }
}
puts "late_change: [dict size $cone] cells read the side flags: [llength $shared] serve both sides,\
    [llength $p_only] only P and [llength $q_only] only Q"

# Keep the global routes of the frozen layout for an incremental route
global_route -start_incremental

# Make a copy of the shared logic for each side
# The P copy reads q_keep as 0 and the Q copy reads p_keep as 0, so each copy's flag input is tied high
# on the flag's inverted net. Copies stand where their originals stood until the placer legalizes them.
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set tie_pin [lindex $tie_high 1]
set new_insts {}
set tie_count 0
proc tie_net {inst side} {
    global block tie_master tie_pin new_insts tie_count
    set name "late_tie_${side}_[incr tie_count]"
    set tie [odb::dbInst_create $block $tie_master $name]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $tie_pin] connect $net
    lappend new_insts $tie
    return $net
}

set shared_ids [dict create]
foreach inst $shared {
    dict set shared_ids [$inst getId] 1
}
set copy_net [dict create]
foreach side {p q} other {q p} {
    foreach inst $shared {
        set copy [odb::dbInst_create $block [$inst getMaster] "late_${side}_[$inst getName]"]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        lappend new_insts $copy
        dict set copy_of $side [$inst getId] $copy
        foreach net [output_nets $inst] {
            dict set copy_net $side [$net getId] [odb::dbNet_create $block "late_${side}_[$net getName]"]
        }
    }
}

# Wire the copies and move each side's loads onto its own copy
# An input on the other side's flag gets a tie; an input on shared logic gets that logic's copy.
proc side_net {net side} {
    global flag_ids copy_net
    set other [expr {$side eq "p" ? "q" : "p"}]
    set id [$net getId]
    if {[dict exists $flag_ids $id] && [dict get $flag_ids $id] eq $other} {
        return tie
    }
    if {[dict exists $copy_net $side $id]} {
        return [dict get $copy_net $side $id]
    }
    return $net
}

set moved_pins 0
foreach side {p q} {
    foreach inst $shared {
        set copy [dict get $copy_of $side [$inst getId]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set target [dict get $copy_net $side [$net getId]]
            } else {
                set target [side_net $net $side]
                if {$target eq "tie"} {
                    set target [tie_net $inst $side]
                }
            }
            [$copy findITerm $pin] connect $target
        }
    }
}
foreach side {p q} loads [list $p_only $q_only] {
    foreach inst $loads {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set target [side_net [$iterm getNet] $side]
            if {$target eq "tie"} {
                set target [tie_net $inst $side]
            }
            if {$target ne [$iterm getNet]} {
                $iterm disconnect
                $iterm connect $target
                incr moved_pins
            }
        }
    }
}

# Move the registers that read shared logic directly onto their side's copy
foreach inst $shared {
    foreach net [output_nets $inst] {
        foreach iterm [input_loads $net] {
            if {![is_register [$iterm getInst]]} continue
            set side [string tolower [register_side $iterm]]
            $iterm disconnect
            $iterm connect [dict get $copy_net $side [$net getId]]
            incr moved_pins
        }
    }
}

# Remove the shared originals, which now drive nothing
set old_nets {}
foreach inst $shared {
    lappend old_nets {*}[output_nets $inst]
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    if {[llength [$net getITerms]] != 0} {
        error "late_change: [$net getName] still has loads"
    }
    odb::dbNet_destroy $net
}
puts "late_change: [llength $new_insts] cells added ($tie_count ties), [llength $shared] removed,\
    $moved_pins load pins moved to a side's copy"
global_connect

# Legalize the new cells with every other cell held in place
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net whose pins changed or moved
proc route_changed {before} {
    set block [ord::get_db_block]
    set rerouted 0
    dict for {name places} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "late_change: $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $::report_dir/late_drc.rpt -droute_end_iter 64 -verbose 1
}
route_changed $before

# Time the changed layout on its extracted wires
proc extracted_slacks {name} {
    global build_dir kit_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$name.spef
    }
    read_constraints
    set slacks [list [sta::worst_slack -max] [sta::worst_slack -min]]
    puts [format "late_change: %s, setup %.1f ps, hold %.1f ps" $name {*}$slacks]
    return $slacks
}
lassign [extracted_slacks late_routed] setup_slack hold_slack

# Repair what the change broke, in one more round
# The round keeps the frozen layout's 3 ps hold margin and touches only the paths that miss.
set hold_margin 3.0
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
    set before [net_pins]
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -skip_gate_cloning -skip_buffer_removal
    }
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
    detailed_placement
    check_placement -verbose
    route_changed $before
    lassign [extracted_slacks late_repaired] setup_slack hold_slack
}

# Fill again and write the hand-off files
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_db $build_dir/late.odb
write_handoff
