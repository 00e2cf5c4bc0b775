# Clock tree

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macro clock pins off the clock
# The macros join the register tree at its root after it is built, clocked about 80 ps ahead of the registers,
# so that their read data has time to reach the engine and their input hold is met without buffers.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend macro_pins [list $pin $net]
    $pin disconnect
}

# Build the register tree
# Options that only the router's own tree builder knows, such as a skew bound, come from its hook in tools/.
set tree_options {}
if {[info exists ::tool_tree_options]} {
    set tree_options $::tool_tree_options
}
# A gated branch whose registers spread over the die, such as a crossing tile buffer, was built with wires
# of 127 to 253 um between its clock cells, and its registers were the latest on the extracted wires. A
# limit of 100 um splits those wires alone; at 40 um the tree took half as many buffers again and its
# insertion delay grew by 160 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -distance_between_buffers 100 {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, in one corner
proc clock_arrival {pin {corner slow}} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Mean clock arrival over the registers, or over the macros
set macro_pin_names [lmap entry $macro_pins { get_full_name [get_pins [[lindex $entry 0] getName /]] }]
proc mean_arrival {kind {corner slow}} {
    global macro_pin_names
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {([get_full_name $pin] in $macro_pin_names) != ($kind eq "macros")} continue
        set total [expr {$total + [clock_arrival $pin $corner]}]
        incr count
    }
    expr {$total / $count}
}

# Build the macro branch from the clock root
# The branch starts at the root net of the register tree, with a buffer amid the macro clock pins.
set root_net [lindex $macro_pins 0 1]
foreach entry $macro_pins {
    if {[lindex $entry 1] ne $root_net} {
        error "macro clock pins on different nets: [[lindex $entry 0] getName /]"
    }
}
set x 0
set y 0
foreach entry $macro_pins {
    lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
}
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] macro_clock_root]
$branch_root setLocation [expr {$x / [llength $macro_pins]}] [expr {$y / [llength $macro_pins]}]
$branch_root setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block macro_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $root_net
[$branch_root findITerm Y] connect $branch_net
foreach entry $macro_pins {
    [lindex $entry 0] connect $branch_net
}
clock_tree_synthesis -clk_nets macro_clock -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx16f_ASAP7_75t_L \
    -sink_clustering_size 17 -sink_clustering_max_diameter 300
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the register tree until the macros lead it by about 80 ps or more
# Each step puts one more buffer between the root net and the register tree, which leaves the macro branch as it
# is. A longer lead only shortens the register-to-macro paths, which start beside the macros.
set macro_lead 80.0
set register_root $root_net
for {set step 0} {$step < 8} {incr step} {
    set lead [expr {[mean_arrival registers] - [mean_arrival macros]}]
    puts [format "cts: macros lead the registers by %.1f ps" $lead]
    if {$lead > $macro_lead - 10.0} break
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] register_clock_delay_$step]
    set delay_net [odb::dbNet_create $block register_clock_$step]
    $delay_net setSigType CLOCK
    foreach iterm [$register_root getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_root} {
            lassign [$iterm getAvgXY] found x y
            $iterm disconnect
            $iterm connect $delay_net
        }
    }
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $register_root
    [$delay findITerm Y] connect $delay_net
    set register_root $delay_net
    estimate_parasitics -placement
}
detailed_placement

# Time the ports against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Record the tree before repair
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Registers next to the ports
set port_registers {}
# The scan ports reach every flop in shift mode, so they are left out.
set data_inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_*]
set data_outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_*]
set near_cells [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $data_outputs] -startpoints_only -only_cells]]
foreach cell $near_cells {
    if {[get_full_name $cell] eq ""} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
        lappend port_registers [get_full_name $pin]
    }
}
set port_registers [lsort -unique $port_registers]

# Report the macro lead and the port registers' distance from the mean
proc report_tree {} {
    global port_registers macro_pin_names
    foreach corner {slow fast} {
        set registers [mean_arrival registers $corner]
        set macros [mean_arrival macros $corner]
        set spread 0.0
        foreach name $port_registers {
            if {$name in $macro_pin_names} continue
            set spread [expr {max($spread, abs([clock_arrival [get_pins $name] $corner] - $registers))}]
        }
        puts [format "cts: %s corner, register mean %.1f ps, macros lead by %.1f ps, %d port registers within %.1f ps" \
            $corner $registers [expr {$registers - $macros}] [llength $port_registers] $spread]
    }
}
report_tree

# Repair setup behind the tree
# Hold is repaired after global routing, once the clock wires have their layers. The gated branches drift
# apart on the global routes, so a hold repair on placement estimates was largely done over there, and
# the two repairs together added a third more buffers than the later one alone.
repair_timing -setup -setup_margin 15
detailed_placement
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_tree
puts [format "cts: worst hold slack %.1f ps, repaired after global routing" [sta::worst_slack -min]]
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
