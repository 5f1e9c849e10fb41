# ============================================================================
# eco_hold.tcl    Hold margin at FF by slower flavors on the routed block
# ============================================================================

# The flow times both corners in one session, and its port budgets count
# from the register nearest the mean clock arrival of that session. The
# sign-off picks that register at each corner alone, and on run R28's final
# database it read hold at FF -0.35 ps at an input port (ref_data[9] to
# u_ingress.g_hold[0].ref_sample[9]) and -0.05 ps at another, where the
# flow read +1.8 ps. A session with the fast corner alone, its SPEF read
# before and after the constraints, gives the sign-off's figures.
#
# HOLD_PHASE=fix, in such a session, gives every endpoint whose hold at FF
# is under the margin more delay on its data path: the cell nearest the
# endpoint on its worst hold path that is neither a register, a gate nor on
# a clock net takes the next slower flavor of the same outline (SLVT to
# LVT, LVT to RVT), which keeps every wire. Up to max_rounds rounds, one
# cell a path a round. HOLD_PHASE=check then times the result with both
# corners, as the flow does, and fails if setup at SS is below zero.
# HOLD_IN, HOLD_OUT, HOLD_SPEF and HOLD_REPORT let a later stage (the
# layout mends) run the same repair and check on its own database.

source flow/setup.tcl
source flow/corners.tcl
set phase     [expr {[info exists ::env(HOLD_PHASE)] ? $::env(HOLD_PHASE) : "fix"}]
set stage_in  [expr {[info exists ::env(HOLD_IN)]  ? $::env(HOLD_IN)  : "$flow_dir/10_eco_clock.odb"}]
set stage_out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$flow_dir/10_eco_hold.odb"}]
set spef      [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$flow_dir/10_eco.spef"}]
set report    [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "[file dirname $stage_out]/reports/eco_hold.rpt"}]
set hold_margin  3.0
set max_rounds   6
file mkdir [file dirname $report]

if {$phase eq "check"} {
    open_corner_stage $stage_out
    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set out [open $report a]
    puts $out [format "check with both corners: setup at SS %.1f ps, hold at FF %.1f ps" \
                   $setup [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $out
    puts [exec cat $report]
    if {$setup < 0.0} {
        error "eco_hold: setup at SS is $setup ps after the slower flavors"
    }
    exit
}
if {$phase ne "fix"} {
    error "eco_hold: HOLD_PHASE must be fix or check, not $phase"
}

read_db $stage_in
read_corners {FF}
set_flow_rules
set_layer_rules
set ::clock_tree_built 1

proc time_block {} {
    global spef
    read_spef $spef
    read_flow_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}
time_block

proc wns {min_max} { return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]] }

# With one corner loaded, a name matches one cell
proc lib_cell_named {cell_name} {
    return [lindex [get_lib_cells -quiet */$cell_name] 0]
}

# The next slower flavor of a cell, or nothing for an RVT cell
proc slower_twin {cell_name} {
    if {[regexp {^(.*_ASAP7_75t_)SL$} $cell_name -> stem]} {
        return [lib_cell_named ${stem}L]
    }
    if {[regexp {^(.*_ASAP7_75t_)L$} $cell_name -> stem]} {
        return [lib_cell_named ${stem}R]
    }
    return ""
}

proc on_clock {inst} {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc under_margin {} {
    global hold_margin
    return [find_timing_paths -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack]
}

set out [open $report w]
puts $out "# Hold margin at FF by slower flavors, by flow/eco_hold.tcl"
puts $out [format "start, fast corner alone: hold at FF %.1f ps, %d endpoints under %.1f ps" \
               [wns min] [llength [under_margin]] $hold_margin]
set swapped {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set path_ends [under_margin]
    if {![llength $path_ends]} break
    set count 0
    set taken [dict create]
    foreach path_end $path_ends {
        foreach point [lreverse [get_property $path_end points]] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -quiet -of_objects $pin]
            if {![llength $inst]} continue
            set name [get_full_name $inst]
            if {[dict exists $taken $name]} continue
            set ref [get_property $inst ref_name]
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $ref] || [on_clock $inst]} continue
            set twin [slower_twin $ref]
            if {$twin eq ""} continue
            dict set taken $name 1
            replace_cell $inst $twin
            lappend swapped [list $name $ref [get_name $twin]]
            incr count
            break
        }
    }
    time_block
    puts $out [format "round %d: %d endpoints under the margin, %d cells slower, hold at FF %.1f ps" \
                   $round [llength $path_ends] $count [wns min]]
    if {!$count} break
}
puts $out [format "end, fast corner alone: hold at FF %.1f ps, %d endpoints under %.1f ps, %d cells slower" \
               [wns min] [llength [under_margin]] $hold_margin [llength $swapped]]
foreach entry $swapped {
    puts $out "slower [join $entry { }]"
}
close $out
puts [exec cat $report]
close_stage $stage_out
