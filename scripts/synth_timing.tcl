# ============================================================================
# synth_timing.tcl    Slack of the synthesized netlist by register
# ============================================================================

# Ideal wires and clock, plain flops before the scan swap. Used to compare
# synthesis settings before any of them is placed.
source flow/setup.tcl
read_physical
read_slow_corner
read_verilog $::env(NETLIST)
link_design pimc
read_sdc constraints/pimc_func.sdc

report_worst_slack -max -digits 1
report_tns -digits 1

# Worst setup slack at the D pins of each register, bits folded
set worst [dict create]
foreach inst [get_cells -hierarchical *] {
    if {![string match {DFF*} [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    set slack [get_property [get_pins $name/D] slack_max]
    if {![string is double -strict $slack]} continue
    regsub {\$_.*$} $name {} register
    regsub -all {\\?\[[0-9]+\\?\]} $register {[*]} register
    if {![dict exists $worst $register] || $slack < [dict get $worst $register]} {
        dict set worst $register $slack
    }
}

set report [open $::env(REPORT) w]
foreach pair [lsort -real -index 1 [lmap {register slack} $worst {list $register $slack}]] {
    puts $report [format "%9.1f  %s" [lindex $pair 1] [lindex $pair 0]]
}
close $report
puts "synth_timing: [dict size $worst] registers, worst first in $::env(REPORT)"
