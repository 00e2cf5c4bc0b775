# Placement

source flow/setup.tcl

# Spread the cells below the placer's default density
# The cells fill only about a third of the free rows, and spreading them leaves the pin channels room to route.
set density 0.55

# Flops that drive a macro's write-data pins, through buffers and inverters
proc write_register {macro} {
    set flops [dict create]
    foreach iterm [$macro getITerms] {
        if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^S?DF} $master]} {
                dict set flops $inst 1
                break
            }
            if {![regexp {^(BUF|INV)} $master]} break
            set net [[$inst findITerm A] getNet]
        }
    }
    if {[dict size $flops] == 0} {
        error "place: no flop drives the write data of [$macro getName]"
    }
    dict keys $flops
}

# Pin channel of a macro: the soft blockage along its pin edge
proc pin_channel {macro} {
    set box [$macro getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} continue
        set channel [$blockage getBBox]
        if {([$channel xMin] == [$box xMax] || [$channel xMax] == [$box xMin])
                && [$channel yMin] <= [$box yMin] && [$channel yMax] >= [$box yMax]} {
            return $channel
        }
    }
    error "place: no pin channel beside [$macro getName]"
}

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

    # Keep the vertical record macro's write register beside its pin channel
    # The plan puts each group's write register beside the group. Placed freely, the flops that write P4
    # went up to 160 um east of its pins, and their wires back to its pin edge left the detailed router
    # several hundred shorts on M6 over that edge. The register, found as the flops that drive P4's
    # write-data pins, is held east of P4's pin channel in a box of P4's own size.
    set record_macro [$block findInst {u_param_queue.u_vrec.u_ram}]
    if {$record_macro eq "NULL"} {
        error "place: no vertical record macro"
    }
    set record_box [$record_macro getBBox]
    set record_channel [pin_channel $record_macro]
    set record_region [odb::dbRegion_create $block vertical_record_register]
    odb::dbBox_create $record_region [$record_channel xMax] [$record_box yMin] \
        [expr {[$record_channel xMax] + [$record_box getDX]}] [$record_box yMax]
    set record_group [odb::dbGroup_create $record_region vertical_record_register]
    foreach inst [write_register $record_macro] {
        $record_group addInst $inst
    }
    puts "place: [llength [$record_group getInsts]] vertical record write register flops in their region"

    # Place the first time
    global_placement -timing_driven -density $density
    save_stage
    exit
}

# Settle the stitched chains into the placement
global_placement -incremental -timing_driven -density $density

# Drop the density limit of the gap above the vertical group once global placement has used it
# Detailed placement would count the fixed taps under it as a fault.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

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
