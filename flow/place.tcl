# ============================================================================
# place.tcl    Repair and detailed placement of pimc
# ============================================================================

source flow/setup.tcl
open_stage $flow_dir/5_gpl.odb

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

# Each constant input gets a tie cell of its own beside it: one tie low
# drove 55 register inputs across the core at 1.17 ns of slew (run R04).
# This comes ahead of the parasitic estimate, which the new ties would
# leave inconsistent (EST-0104).
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set lib_cell [lindex [get_lib_cells */$tie_cell] 0]
    if {$lib_cell eq ""} {
        error "place: no library cell $tie_cell"
    }
    set library [get_name [get_property $lib_cell library]]
    repair_tie_fanout -separation 0.5 $library/$tie_cell/$tie_port
}
estimate_parasitics -placement
buffer_ports
# 53 pins passed repair on estimated wires and missed the 0.32 ns slew limit
# once extracted (run R16): every repair of the flow keeps 20% of the slew
# limit and 10% of the capacitance limit in hand.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# A 25 ps margin here left -42.9 ps and 9.5 ns of TNS against -34.4 ps and
# 0.44 ns without (run R17), so the margin is taken later, at the tree and
# by the routed ECO.
set setup_margin 0
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SLVT recovery
# ----------------------------------------------------------------------------

# The repair reaches for SLVT first, which took the share to 30.6% against
# the specification's 28% (run R13). Every SLVT cell with 40 ps of setup slack
# beyond the margin at its outputs goes back to its LVT twin of the same
# footprint, and a second repair mends the few paths that this breaks.
set recovered 0
foreach cell [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_SL} *] {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {$slack < 40.0 + $setup_margin} continue
    replace_cell $cell [string range [get_property $cell ref_name] 0 end-2]L
    incr recovered
}
puts "place: $recovered SLVT cells with [expr {40 + $setup_margin}] ps of slack back to LVT"

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $flow_dir/reports/place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -path_group clk -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$master isBlock]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $report a]
puts $summary [format "cells            %d" $cells]
puts $summary [format "SLVT share       %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization      %.1f %% (cells and macros over the core)" [expr {100 * $area / $core_area}]]
close $summary
puts [exec cat $report]

close_stage $flow_dir/6_place.odb
