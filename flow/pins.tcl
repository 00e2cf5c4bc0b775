# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# List a port and its bits, lowest bit first
proc port_bits {name} {
    set bits [lsort -unique -dictionary [lmap port [get_ports -quiet "$name $name\[*\]"] { get_name $port }]]
    if {![llength $bits]} {
        error "no port $name"
    }
    return $bits
}

# Spread ports evenly over a stretch of one edge, on whole tracks
# West and east pins run from north to south, north and south pins from west to east.
proc spread_pins {names edge layer start end} {
    global die_width die_height
    set track [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set step [expr {floor(abs($end - $start) / [llength $names] / $track) * $track}]
    if {$step < 2 * $track} {
        error "[llength $names] pins do not fit on $edge between $start and $end"
    }
    set direction [expr {$end > $start ? 1 : -1}]
    set at [expr {$start + $direction * $step / 2}]
    foreach name $names {
        switch $edge {
            west { set location [list 0 $at] }
            east { set location [list $die_width $at] }
            south { set location [list $at 0] }
            north { set location [list $at $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $direction * $step}]
    }
}

# Keep pins clear of the corners and of the wall's bottom edge
set corner_gap 4.0
set side_top [expr {$wall_bottom - $corner_gap}]
set side_bottom $corner_gap
set scan_top [expr {$side_bottom + 12.0}]

# Ingress, cores 0 and 1 west and cores 2 and 3 east
foreach edge {west east} cores {{0 1} {2 3}} chains {{0 1 2 3} {4 5 6 7}} {
    set names {}
    foreach core $cores {
        foreach field {valid ready kind data} {
            lappend names {*}[port_bits in${core}_$field]
        }
    }
    spread_pins $names $edge M4 $side_top $scan_top

    # Place each chain's input beside its output
    set names {}
    foreach chain $chains {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    spread_pins $names $edge M4 $scan_top $side_bottom
}

# Clock, reset and scan enable at the south centre
set centre [expr {$die_width / 2}]
spread_pins {scan_en rst_n clk} south M5 [expr {$centre - 3.0}] [expr {$centre + 0.5}]

# Write-back east of the centre on the south edge
set names {}
foreach field {valid ready kind beat mask pic x y data} {
    lappend names {*}[port_bits wb_$field]
}
spread_pins $names south M5 [expr {$centre + 2.0}] [expr {$die_width - $corner_gap}]

# Boundary-done events at the north centre, over the wall
set names {}
foreach field {valid kind code pic x y} {
    lappend names {*}[port_bits done_$field]
}
spread_pins $names north M5 [expr {$centre - 15.0}] [expr {$centre + 15.0}]

# List the pins by edge for the integration notes
set table [open $report_dir/pins.tsv w]
puts $table "port\tedge\tlayer\tx_um\ty_um"
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set edge [expr {$x < 1 ? "west" : $x > $die_width - 1 ? "east" : $y < 1 ? "south" : "north"}]
            puts $table [format "%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
        }
    }
}
close $table
