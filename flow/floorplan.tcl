# Floorplan

source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the core site
foreach lib [$db getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getClass] eq "CORE"} {
            set site $candidate
        }
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum the cell and macro areas
# The scan swap runs after the floorplan, so each plain flop but the synchronizer's is counted at the
# area of its scan twin.
proc master_area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]
            && ![string match u_reset_sync.* [$inst getName]]} {
        set twin [$db findMaster SDFHx${drive}_$suffix]
        if {$twin eq "NULL"} {
            error "no scan twin for [$master getName]"
        }
        set master $twin
        incr flop_count
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Size the core at 56% utilization and 1.6:1
set utilization 0.56
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set derived_width [expr {round($aspect * $derived_height / $site_width) * $site_width}]
puts [format "floorplan: derived core %.3f x %.3f um" $derived_width $derived_height]

# Keep the outline frozen with the RTL
# The outline and pins were frozen at the RTL freeze, so that later changes and the ECO keep them. The
# derived size above is only reported; a change of more than 2% of the area is a new floorplan.
set core_width 326.592
set core_height 204.120
if {abs($derived_width * $derived_height / ($core_width * $core_height) - 1.0) > 0.02} {
    error "floorplan: the derived core differs from the frozen outline by more than 2%"
}

# Keep a margin of four rows for the pins
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "floorplan: cells %.0f um2 after scan (%d flops), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Place the macros and cut the rows around them
source flow/macros.tcl

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins and build the power grid
source flow/pins.tcl
source flow/pdn.tcl

# Report the utilization with taps
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
}
puts [format "floorplan: utilization %.1f%% after scan, %.1f%% with %.0f um2 of taps" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}] $tap_area]

save_stage
