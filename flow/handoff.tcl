# Hand-off files

# Write the final DEF, netlist, SPEF and GDS of the current database
# Extraction drops the router's patches, so the database and DEF are written before it.
proc write_handoff {} {
    global build_dir kit_dir tech_lef cell_lefs macro_lefs
    write_def $build_dir/final.def
    write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

    # Extract with the platform's RC rules
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build_dir/final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/final.spef
    }

    # Stream the GDS with the platform's layer map
    set gds_files [lmap tag {R L SL} { string cat $kit_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
    exec klayout -zz -r flow/stream.py \
        -rd design=$build_dir/final.def -rd out=$build_dir/final.gds \
        -rd tech=$kit_dir/KLayout/asap7.lyt \
        -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
        -rd gds=[join $gds_files] >@ stdout 2>@ stderr
}

# Report timing, limits, area and the threshold mix of the current database
proc report_layout {name} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area

    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            dict incr counts $flavor
            incr total
        }
    }
    dict for {flavor count} $counts {
        puts [format "%s: %-2s %6d cells, %.1f%%" $name $flavor $count [expr {100.0 * $count / $total}]]
    }
}
