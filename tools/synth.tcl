# Synthesis of dbf_stitcher
# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR

lassign $argv file_list sdc_file out_dir
file mkdir $out_dir
source flow/kit.tcl
set_thread_count 4

# Read the slow corner
# Standard cells come first, because the first library sets the time unit (ps).
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]
set_dont_use $synthesis_dont_use

# Read the sources of the file list
# Paths count from the project root, as for the simulator.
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
read_rtl -top dbf_stitcher {*}$sources
puts "read [llength $sources] sources from $file_list"

# Keep every register under its own name and polarity
# Sign-off pairs the netlist's registers with the RTL's, and the scan swap needs the stored
# value on QN as in the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high $tie_high -low $tie_low -per_port

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages

# Report cells, area and timing
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_estimate -path_count 5 > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
puts "wrote $out_dir/synth.v"

# Count cells by threshold flavor
# The requirements hold SLVT to 32% of the cells.
set flavors [dict create R 0 L 0 SL 0]
set macros 0
set channel [open $out_dir/cells.rpt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavor]} {
        dict incr flavors $flavor $count
    } elseif {[regexp {^\s*(\d+)\s+[\d.]+\s+fakeram_} $line -> count]} {
        incr macros $count
    }
}
close $channel
set cells 0
dict for {flavor count} $flavors {
    incr cells $count
}
set channel [open $out_dir/summary.txt w]
puts $channel "standard_cells $cells"
puts $channel "macros $macros"
dict for {flavor count} $flavors {
    puts $channel [format "share_%s_pct %.1f" $flavor [expr {100.0 * $count / $cells}]]
}
puts $channel [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $channel [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $channel
puts "wrote $out_dir/summary.txt"
