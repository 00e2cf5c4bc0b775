# Placement

source flow/setup.tcl

# Spread the cells below the placer's default density
# The cells fill only about a third of the free rows, and spreading them leaves the pin channels room to route.
set density 0.55

# Place for wire length and timing
# The first placement only gives the scan stitch its flop places, and the place stage starts again from the
# stitched design.
if {$stage eq "place_global"} {
    # Keep the write-back register by its pins
    # Placed freely, part of it went up to 215 um west of its wb_data pins, whose budget leaves 450 ps
    # inside the block, and a register-to-pin path then missed setup by 219 ps on the extracted wires. A
    # region along the south edge under the write-back pins holds it there.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block writeback_register]
    odb::dbBox_create $region [expr {175 * $dbu}] [$core yMin] [$core xMax] [expr {[$core yMin] + 20 * $dbu}]
    set group [odb::dbGroup_create $region writeback_register]
    foreach inst [$block getInsts] {
        if {[string match "u_writeback.u_packer.u_queue.out_entry*" [$inst getName]]} {
            $group addInst $inst
        }
    }
    puts "place: [llength [$group getInsts]] write-back register flops in their region"

    # Place the first time
    global_placement -timing_driven -density $density
    save_stage
    exit
}

# Settle the stitched chains into the placement
global_placement -incremental -timing_driven -density $density

# Buffer the ports
# Every switching port needs its own buffer at sign-off, and the registers behind the ports stay next to them.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup before the clock tree
repair_timing -setup -setup_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
