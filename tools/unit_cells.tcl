# Cell count of one unit
# gatesyn tools/unit_cells.tcl FILE_LIST UNIT OUT_DIR

lassign $argv file_list unit out_dir
file mkdir $out_dir
source flow/kit.tcl
set_thread_count 4

# Read the slow corner and the sources, as for the whole block
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]
set_dont_use $synthesis_dont_use

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.*?)\+?$} $line -> folder] || [regexp {^-I\s*(\S+)$} $line -> folder]} {
        read_rtl -include $folder
    } else {
        lappend sources $line
    }
}
close $channel
read_rtl -top $unit {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Time the unit at the block's clock, its ports unconstrained
# The count, not the timing, is the result here.
set sdc_file $out_dir/unit.sdc
set channel [open $sdc_file w]
puts $channel "create_clock -name clk -period 1000 \[get_ports clk\]"
close $channel
read_sdc $sdc_file

synthesize -effort medium
report_cell_usage > $out_dir/cells.rpt
puts "wrote $out_dir/cells.rpt"
