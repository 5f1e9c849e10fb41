# ============================================================================
# eco.tcl    Hold repair on the routed database, from extracted parasitics
# ============================================================================

# Hold is repaired at global route on estimated wires, and in run R12 three
# scatter endpoints still missed by 3.3 ps at FF once extracted. This stage
# extracts the routed block, repairs the remaining hold misses with buffers,
# legalizes only the new cells, and routes the block again from the
# updated guides. Only hold is repaired here.

source flow/setup.tcl
source flow/corners.tcl
open_corner_stage $flow_dir/10_route.odb
set ::clock_tree_built 1

# The margin over the flow's own extraction at FF
set hold_margin 6.0

set report $flow_dir/reports/eco.rpt
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The SPEF is read for each corner, and again after the SDC, whose port
# budgets reset the port nets' models (as in final.tcl)
proc read_extracted_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    read_flow_sdc
    set_propagated_clock [all_clocks]
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc worst_slack_ps {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc report_eco_timing {report title} {
    set out [open $report a]
    puts $out "== $title"
    puts $out [format "setup WNS         %.1f ps" [worst_slack_ps max]]
    puts $out [format "hold WNS          %.1f ps" [worst_slack_ps min]]
    puts $out [format "hold endpoints below 0 ps   %d" [sta::endpoint_violation_count min]]
    close $out
}

file delete -force $report
read_extracted_timing $flow_dir/10_route.spef
report_eco_timing $report "routed database, before the ECO"
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

set worst_hold [worst_slack_ps min]
if {$worst_hold >= $hold_margin} {
    set out [open $report a]
    puts $out "hold at FF is at least $hold_margin ps everywhere: no ECO"
    close $out
    puts [exec cat $report]
    close_stage $flow_dir/10_eco.odb
    exit
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Every cell that is there now keeps its place: only the new buffers are
# legalized. The status of each cell is restored afterwards.
set status_before [dict create]
set master_before [dict create]
foreach inst [$block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    dict set master_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

set touched_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $master_before $name]} {
        lappend touched_insts $inst
    } elseif {[dict get $master_before $name] ne [[$inst getMaster] getName]} {
        lappend touched_insts $inst
    }
}
set touched_names [dict create]
foreach inst $touched_insts {
    dict set touched_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $touched_names $name]} continue
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} {
        $inst setPlacementStatus [dict get $status_before $name]
    }
}
check_placement -verbose

global_route -end_incremental
global_connect

# The detailed router does not keep the old wires beside new guides: on the
# routed block of R14 it routed every net again over them and reached 1.9
# million violations and 42 GB before it was stopped. Every signal wire is
# therefore removed, and the block is routed again from the new guides.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}

set out [open $report a]
puts $out [format "new or resized cells   %d" [llength $touched_insts]]
puts $out [format "nets routed again      %d" $rerouted]
close $out

detailed_route \
    -output_drc $flow_dir/reports/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

read_extracted_timing $flow_dir/10_eco.spef
report_eco_timing $report "after the ECO"
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts [exec cat $report]

close_stage $flow_dir/10_eco.odb
