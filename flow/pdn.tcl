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
# M8 and M9 straps lie under the chip's bumps, which stand 50 um apart for each supply with VSS staggered by 25 um.
set bump_pitch 50.0
set bump_offset 12.5
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch \
    -offset [expr {$bump_offset - 0.8}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch \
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
# A supply's bumps stand where its M9 and M8 straps cross. Each 16 um pad feeds its M9 strap along its
# whole width, so three points are listed for each pad.
set table [open $report_dir/bumps.tsv w]
puts $table "net\tlayer\tx_um\ty_um"
foreach name {VDD VSS} {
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
    foreach x [lsort -real -unique $columns] {
        foreach y [lsort -real -unique $rows] {
            foreach shift {-7.0 0.0 7.0} {
                set point [expr {$y + $shift}]
                if {$point * $dbu > [$core yMin] && $point * $dbu < [$core yMax]} {
                    puts $table [format "%s\tM9\t%.3f\t%.3f" $name $x $point]
                }
            }
        }
    }
    puts "pdn: $name bumps at [llength [lsort -unique $columns]] x [llength [lsort -unique $rows]] strap crossings"
}
close $table
