# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find a macro by its path, with either hierarchy separator
proc find_macro {path} {
    set pattern [string map {[ {\[} ] {\]} . {[./]} / {[./]}} $path]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no macro at $path"
}

# Place a macro by its lower left corner, inside the core
# place_macro moves a macro up or down onto the pin tracks, so a macro pushed past the core edge is set back one track.
proc put_macro {inst x y orientation} {
    global core_bottom core_top pin_pitch dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    if {[$box yMax] > $core_top * $dbu} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pin_pitch}]] -orientation $orientation
    } elseif {[$box yMin] < $core_bottom * $dbu} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $pin_pitch}]] -orientation $orientation
    }
    $inst setPlacementStatus FIRM
}

# Keep the macro pins on the M4 tracks
set pin_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]

# Set the keep-out and the pin channel
# Pins are on the west edge of a macro in R0 and MX and on the east edge in MY and R180. The clock and
# address pins sit at the top of that edge in R0.
set macro_halo 1.0
set channel 8.0

# Collect the north wall, lane by lane, west to east
set wall {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend wall [find_macro "u_strip_store/g_hlane\[$lane\].u_hbank0/u_ram"]
    lappend wall [find_macro "u_strip_store/g_hlane\[$lane\].u_hbank1/u_ram"]
    lappend wall [find_macro "u_param_queue/g_hrec\[$lane\].u_rec/u_ram"]
}
set wall_master [[lindex $wall 0] getMaster]
set wall_macro_width [expr {[$wall_master getWidth] / double($dbu)}]
set wall_macro_height [expr {[$wall_master getHeight] / double($dbu)}]

# Place the wall flush north and centred, in pairs that face one channel
# The wall is flipped upside down, so that its clock and address pins face the logic below it.
set wall_width [expr {12 * $wall_macro_width + 6 * $channel}]
set wall_left [expr {$core_left + ($core_right - $core_left - $wall_width) / 2}]
set x $wall_left
set wall_bottom [expr {floor(($core_top - $wall_macro_height) / $pin_pitch) * $pin_pitch}]
set channels {}
foreach {west east} $wall {
    put_macro $west $x $wall_bottom R180
    set x [expr {$x + $wall_macro_width}]
    lappend channels [list $x $wall_bottom [expr {$x + $channel}] $core_top]
    set x [expr {$x + $channel}]
    put_macro $east $x $wall_bottom MX
    set x [expr {$x + $wall_macro_width}]
}

# Collect the vertical group
set vertical_banks {}
for {set bank 0} {$bank < 4} {incr bank} {
    lappend vertical_banks [find_macro "u_strip_store/g_vbank\[$bank\].u_vbank/u_ram"]
}
set vertical_record [find_macro "u_param_queue/u_vrec/u_ram"]
set bank_master [[lindex $vertical_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set record_width [expr {[[$vertical_record getMaster] getWidth] / double($dbu)}]

# Place the vertical group flush south, its west edge in line with the wall's
# V0 and V1 face V2 and V3 across the channel, and P4 faces the engine to its east. The group and the wall
# block M1 to M4, so the cells west of the group reach the rest of the core only through the gap under the
# wall or on M6 over the group. With the group's east edge at 40% of the core width, the engine and the
# crossing control were placed on both sides of it, and their loop crossed the group twice.
set group_left $wall_left
set group_bottom [expr {ceil($core_bottom / $pin_pitch) * $pin_pitch}]

# Stack the banks with a gap, so that the top pins of the lower bank can be reached beside the upper one
set stack_gap [expr {20 * $pin_pitch}]
set upper_bottom [expr {$group_bottom + $bank_height + $stack_gap}]
set x $group_left
foreach bank [lrange $vertical_banks 0 1] y [list $group_bottom $upper_bottom] {
    put_macro $bank $x $y MY
}
set x [expr {$x + $bank_width}]
lappend channels [list $x $core_bottom [expr {$x + $channel}] [expr {$upper_bottom + $bank_height}]]
set x [expr {$x + $channel}]
foreach bank [lrange $vertical_banks 2 3] y [list $group_bottom $upper_bottom] {
    put_macro $bank $x $y R0
}
set x [expr {$x + $bank_width}]
put_macro $vertical_record $x $group_bottom MY
set x [expr {$x + $record_width}]
set record_height [expr {[[$vertical_record getMaster] getHeight] / double($dbu)}]
lappend channels [list $x $core_bottom [expr {$x + $channel}] [expr {$group_bottom + $record_height}]]

# Keep the pin channels for the macro input buffers
# Global placement keeps logic out of a soft blockage, while repair may still put buffers there.
foreach box $channels {
    create_blockage -region $box -soft
}

# Keep the gap between the vertical group and the wall at a lower cell density
# The vertical group's write and read buses reach the mouth of its pin channel from the east across this gap,
# on the horizontal layers under the wall's pins, and global routing overflowed there most.
set group_top [expr {$upper_bottom + $bank_height}]
set gap_box [list $group_left $group_top [expr {$x + $channel}] $wall_bottom]
create_blockage -region $gap_box -max_density 40
puts [format "gap blockage %.3f %.3f %.3f %.3f at most 40%%" {*}$gap_box]

# Report the macro places
foreach inst [concat $wall $vertical_banks [list $vertical_record]] {
    set box [$inst getBBox]
    puts [format "macro %-45s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
