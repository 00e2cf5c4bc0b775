# Scan flop swap

source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Replace each plain flop by its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, and the same inverted output, so the stored value
# keeps its polarity. The synchronizer's flops stay plain, so that no chain passes through them.
# The master can't be swapped in place because the pin counts differ, so the instance is made
# again under its own name with the same nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
        continue
    }
    set name [$inst getName]
    if {[string match u_reset_sync.* $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavor]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
global_connect

# Check that no plain flop is left but the synchronizer's
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && [$inst getName] ni $kept} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
if {[llength $kept] != 3} {
    error "expected the three synchronizer flops to stay plain, found [llength $kept]: $kept"
}
puts "scan swap: $swapped flops swapped, kept plain: [join $kept {, }]"

set channel [open $report_dir/scan_swap.txt w]
puts $channel "swapped $swapped"
puts $channel "plain [join $kept { }]"
close $channel

save_stage
