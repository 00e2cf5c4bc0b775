# ASAP7 views

set kit_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# Liberty by corner
# RVT comes first, because the first library read sets the units and the flops' flavor.
set threshold_flavors {RVT LVT SLVT}
proc kit_libs {corner} {
    global kit_dir threshold_flavors
    set libs {}
    foreach flavor $threshold_flavors {
        foreach group {AO INVBUF OA SIMPLE} {
            set found [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]]
            lappend libs [lindex $found 0]
        }
        lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    return $libs
}
set slow_libs [kit_libs SS]
set fast_libs [kit_libs FF]
set typical_libs [kit_libs TT]

# SRAM macros, typical view only
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_libs [lmap master $macro_masters { string cat $kit_dir/lib/NLDM/$master.lib }]

# Read the slow and fast corners into a layout session
# Standard cells come first, because the first library sets the time unit (ps).
proc read_corner_libraries {} {
    global slow_libs fast_libs macro_libs
    define_corners slow fast
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $fast_libs $macro_libs] {
        read_liberty -corner fast $lib
    }
}

# LEF
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag {R L SL} { string cat $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $kit_dir/lef/$master.lef }]

# Cells kept out of the netlist
# The fractional drives crowd the pins, DFFHQx4 has no scan twin, and the design has no falling-edge,
# asynchronous-reset or latch cell.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}

# Scan flops come only from the scan swap after the floorplan.
set synthesis_dont_use [concat $dont_use_cells {SDF*}]

# Physical cells
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set site asap7sc7p5t
