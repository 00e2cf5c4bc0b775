# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The chip's bumps stand 50 um apart for each supply, VSS staggered by 25 um. M8 and M9 carry no signals,
# so their straps repeat every 10 um for each supply rather than only under the bumps. The 2 um width limit
# of those layers keeps each strap narrow, and a 25 um offset is an odd multiple of half the strap pitch,
# so every bump lands on a strap of its own supply.
set bump_pitch 50.0
set bump_offset 12.5
set strap_pitch 10.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch \
    -offset [expr {$bump_offset - 0.8}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch \
    -offset [expr {$bump_offset - 0.8}] -starts_with POWER

# Connect the layers
# The wide vias that pdngen picks by default break the cut spacing above M6, so those connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Sort the macros into the wall and the vertical group
# pdngen reads instance names as regular expressions, so each name is quoted whole.
set wall_names {}
set group_names {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pattern "^[regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]\$"
    if {[$core yMax] - [[$inst getBBox] yMax] < $dbu} {
        lappend wall_names $pattern
    } else {
        lappend group_names $pattern
    }
}
# Macros of the wall, reached from the core's M5 straps
define_pdn_grid -name wall -macro -instances $wall_names -halo 0.5 -voltage_domains CORE
add_pdn_connect -grid wall -layers {M4 M5}

# Vertical group, with the densest straps
# Its banks draw about 1.4 W/mm2, the highest density on the die, so M5 runs at a fifth and M6 at half the core pitch over it.
define_pdn_grid -name vertical_group -macro -instances $group_names -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid vertical_group -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid vertical_group -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid vertical_group -layers {M4 M5}
add_pdn_connect -grid vertical_group -layers {M5 M6}
add_pdn_connect -grid vertical_group -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# List the points that feed the grid
# A bump stands where an M9 and an M8 strap of its supply cross, nearest its place on the bump grid. Each
# 16 um pad feeds that M9 strap along the pad's whole length, so three points are listed for each pad.
proc nearest_strap {centers target limit} {
    set best {}
    foreach center $centers {
        if {$best eq {} || abs($center - $target) < abs($best - $target)} {
            set best $center
        }
    }
    if {$best eq {} || abs($best - $target) > $limit} {
        error "pdn: no strap within $limit of $target"
    }
    return $best
}

set table [open $report_dir/bumps.tsv w]
puts $table "net\tlayer\tx_um\ty_um"
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
foreach {name shift} {VDD 0.0 VSS 25.0} {
    set columns {}
    set rows {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "M9"} {
                lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            } elseif {$layer eq "M8"} {
                lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            }
        }
    }
    set columns [lsort -real -unique $columns]
    set rows [lsort -real -unique $rows]
    set count 0
    for {set x [expr {$bump_offset + $shift}]} {$x * $dbu < [$core dx]} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$bump_offset + $shift}]} {$y * $dbu < [$core dy]} {set y [expr {$y + $bump_pitch}]} {
            set bump_x [nearest_strap $columns [expr {$core_x + $x}] [expr {$strap_pitch / 2}]]
            set bump_y [nearest_strap $rows [expr {$core_y + $y}] [expr {$strap_pitch / 2}]]
            foreach step {-7.0 0.0 7.0} {
                set point [expr {$bump_y + $step}]
                if {$point > $core_y && $point < $core_top} {
                    puts $table [format "%s\tM9\t%.3f\t%.3f" $name $bump_x $point]
                }
            }
            incr count
        }
    }
    puts "pdn: $name bumps: $count, straps: [llength $columns] on M9 and [llength $rows] on M8"
}
close $table
