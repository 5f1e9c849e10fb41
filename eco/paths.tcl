# ============================================================================
# paths.tcl    Slack beside the ECO, before and after
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
open_corner_stage $::env(DB)
set ::clock_tree_built 1
foreach pass {1 2} {
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(SPEF)
    }
    if {$pass == 1} {
        read_flow_sdc
        set_propagated_clock [all_clocks]
    }
}

# Worst setup at SS and hold at FF of each group, in both releases: the FIR
# scaling and residual paths beside the change, and the new cells' paths
proc group_slack {title min_max args} {
    set ends [find_timing_paths -path_delay $min_max {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return [format "%-44s %-5s %10s" $title $min_max "none"]
    }
    set path [lindex $ends 0]
    return [format "%-44s %-5s %10.1f  %s" $title $min_max \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set groups [list \
    "all endpoints"                    {} \
    "into the FIR scaling registers"   [list -to [get_cells -quiet {u_loop.u_fir.scaled_q*}]] \
    "into the residual difference"     [list -to [get_cells -quiet {u_loop.u_residual.difference*}]] \
    "from the residual difference"     [list -from [get_cells -quiet {u_loop.u_residual.difference*}]] \
    "into the residual outputs"        [list -to [get_cells -quiet {u_loop.u_residual.res_data*}]] \
    "into the alarm registers"         [list -to [get_cells -quiet {u_config.stat_alarm*}]]]
if {[llength [get_cells -quiet {u_loop.u_residual.saturated*}]]} {
    lappend groups "into the saturation flags" [list -to [get_cells {u_loop.u_residual.saturated*}]]
    lappend groups "from the saturation flags" [list -from [get_cells {u_loop.u_residual.saturated*}]]
}

set out [open $::env(REPORT) w]
puts $out "# Slack beside the ECO on $::env(DB) with $::env(SPEF): written by eco/paths.tcl"
puts $out [format "%-44s %-5s %10s  %s" group check slack_ps endpoint]
foreach {title filter} $groups {
    if {[llength $filter] && ![llength [lindex $filter 1]]} continue
    puts $out [group_slack $title max {*}$filter]
    puts $out [group_slack $title min {*}$filter]
}
close $out
puts [exec cat $::env(REPORT)]
