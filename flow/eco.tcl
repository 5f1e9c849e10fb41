# ============================================================================
# eco.tcl    Setup and hold ECO on the extracted routed database
# ============================================================================

# The ECO runs in sessions. ECO_PHASE=swap runs up to ECO_ROUNDS rounds of
# Vt swaps on the database that the last swap session wrote (the routed one
# at first), writes its own, and keeps the swaps, the refused cells and the
# rounds' progress in eco_state/. Each reading of the constraints and both
# SPEFs keeps about 1 GB in a session (R20's record, section 8), so a session
# that ends after a few rounds bounds the memory. ECO_PHASE=finish repairs
# hold and writes the ECO database and report. Without ECO_PHASE one session
# does both.

source flow/setup.tcl
source flow/corners.tcl
set phase     [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "all"}]
set stage_in  [expr {[info exists ::env(ECO_IN)]  ? $::env(ECO_IN)  : "$flow_dir/10_route.odb"}]
set stage_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$flow_dir/10_eco.odb"}]
set spef      [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$flow_dir/10_route.spef"}]
set rounds_per_session [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1000}]
if {$phase ni {all swap finish}} {
    error "eco: ECO_PHASE must be swap or finish, not $phase"
}
set state_dir [file dirname $stage_out]/eco_state
set swap_db   $state_dir/swap.odb
set progress_file $state_dir/progress.tcl
file mkdir $state_dir
if {$phase ne "all" && [file exists $progress_file]} {
    open_corner_stage $swap_db
} else {
    open_corner_stage $stage_in
}
set ::clock_tree_built 1

set block  [ord::get_db_block]
set report [file dirname $stage_out]/reports/eco.rpt
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The SPEF comes from flow/extract.tcl, since extraction in this session
# would strip the router's patches from the database that it writes. It is
# read for each corner, and again after the SDC, whose port budgets reset
# the port nets' models. A trial on an unrouted database gives ECO_SPEF empty and takes the
# placement estimate instead. The constraints are read again after every
# round of swaps, since a swapped register can be the reference pin of the
# port budgets.
proc time_block {} {
    global spef
    read_flow_sdc
    set_propagated_clock [all_clocks]
    if {$spef eq ""} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        return
    }
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

if {$spef ne ""} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
time_block

proc slack_ps {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc cell_counts {} {
    set cells 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

proc slvt_share {} {
    lassign [cell_counts] cells slvt
    return [expr {100.0 * $slvt / $cells}]
}

proc report_eco {title} {
    set out [open $::report a]
    puts $out "== $title"
    puts $out [format "setup WNS at SS            %8.1f ps" [slack_ps max]]
    puts $out [format "setup TNS at SS            %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $out [format "setup endpoints below 0    %8d" [sta::endpoint_violation_count max]]
    puts $out [format "hold WNS at FF             %8.1f ps" [slack_ps min]]
    puts $out [format "hold endpoints below 0     %8d" [sta::endpoint_violation_count min]]
    puts $out [format "slew violations            %8d" [sta::max_slew_violation_count]]
    puts $out [format "capacitance violations     %8d" [sta::max_capacitance_violation_count]]
    puts $out [format "SLVT share                 %8.1f %%" [slvt_share]]
    close $out
}

# ----------------------------------------------------------------------------
# State kept between the sessions
# ----------------------------------------------------------------------------

set swapped     {}
set refused     [dict create]
set taken_back  0
set round       0
set last_worst  -1e9
set last_tns    -1e12
set idle        0
set swaps_done  0
if {[file exists $progress_file]} {
    source $progress_file
} elseif {$phase ne "finish"} {
    file delete -force $report
    report_eco "routed database, before the ECO"
}

proc save_state {} {
    global progress_file swapped refused taken_back round last_worst last_tns idle swaps_done
    set out [open $progress_file.tmp w]
    puts $out "# ECO rounds' state, written by flow/eco.tcl"
    foreach name {swapped taken_back round last_worst last_tns idle swaps_done} {
        puts $out [list set $name [set $name]]
    }
    puts $out [list set refused $refused]
    close $out
    file rename -force $progress_file.tmp $progress_file
}

# ----------------------------------------------------------------------------
# Vt swaps for setup
# ----------------------------------------------------------------------------

# An LVT or RVT cell and its SLVT twin share one layout outline and pin
# shapes, so the swap leaves every wire in place and needs no routing. Each
# round takes the five worst paths into every failing endpoint, swaps the
# cells that drive them, and takes back any swap that leaves the cell's own
# hold slack under the floor. The rounds end after two in a row that improve
# neither the worst slack nor the TNS, or after 30. On R20's routed block
# one path per endpoint stopped at -24.9 ps with the worst path's cells never
# swapped, and three paths per endpoint reached -8.1 ps in 22 rounds (R20's
# record, section 8). The capturing register of each path is a candidate
# too: on R21's ECO database, whose worst path was all SLVT but its
# capturing register, that register's swap alone took setup from -9.5 to
# -1.6 ps in one round (R21's record).
set slvt_limit  27.5
set hold_floor  4.0
set max_rounds  30
set paths_per_endpoint 5

# The cell of the slow corner's library: with both corners loaded, a name
# matches a cell in each
proc slow_cell {cell_name} {
    foreach lib_cell [get_lib_cells -quiet */$cell_name] {
        if {[string match *_SS_* [get_name [get_property $lib_cell library]]]} {
            return $lib_cell
        }
    }
    return ""
}

# Registers are swapped too, clock buffers and gates never
proc drives_clock {inst} {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc slvt_twin {cell_name} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell_name -> stem]} {
        return ""
    }
    return [slow_cell ${stem}SL]
}

proc hold_slack_ps {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set session_rounds 0
while {$phase ne "finish" && !$swaps_done && $session_rounds < $rounds_per_session} {
    incr round
    incr session_rounds
    set path_ends [find_timing_paths -path_delay max -group_path_count 10000 \
                       -endpoint_path_count $paths_per_endpoint -slack_max 0.0 -sort_by_slack]
    if {![llength $path_ends]} {
        set swaps_done 1
        break
    }

    set candidates [dict create]
    foreach path_end $path_ends {
        # The capturing register too, whose setup time falls with the faster
        # flavor. An output port has no cell and is left out.
        if {[catch {get_cells -quiet -of_objects [get_property $path_end endpoint]} end_inst]} {
            set end_inst {}
        }
        if {[llength $end_inst] && ![drives_clock $end_inst]} {
            set twin [slvt_twin [get_property $end_inst ref_name]]
            if {$twin ne "" && ![dict exists $refused [get_full_name $end_inst]]} {
                dict set candidates [get_full_name $end_inst] [list $end_inst $twin]
            }
        }
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -quiet -of_objects $pin]
            if {![llength $inst] || [drives_clock $inst]} continue
            set twin [slvt_twin [get_property $inst ref_name]]
            if {$twin eq "" || [dict exists $refused [get_full_name $inst]]} continue
            dict set candidates [get_full_name $inst] [list $inst $twin]
        }
    }

    lassign [cell_counts] cells slvt
    set batch {}
    dict for {name entry} $candidates {
        if {100.0 * ($slvt + 1) / $cells > $slvt_limit} break
        lassign $entry inst twin
        lappend batch [list $name $inst [get_property $inst ref_name]]
        replace_cell $inst $twin
        incr slvt
    }

    time_block
    set count 0
    set reverted 0
    foreach entry $batch {
        lassign $entry name inst original
        if {[hold_slack_ps $inst] < $hold_floor} {
            replace_cell $inst [slow_cell $original]
            dict set refused $name 1
            incr taken_back
            incr reverted
            continue
        }
        lappend swapped [list $name $original]
        incr count
    }
    if {$reverted} {
        time_block
    }
    set worst [slack_ps max]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "eco: round %d, %d failing paths, %d failing endpoints, %d cells to SLVT, worst setup %.1f ps, TNS %.1f ps" \
              $round [llength $path_ends] [sta::endpoint_violation_count max] $count $worst $tns]
    if {$worst < $last_worst + 0.1 && $tns < $last_tns + 1.0} {
        incr idle
    } else {
        set idle 0
    }
    set last_worst [expr {max($worst, $last_worst)}]
    set last_tns [expr {max($tns, $last_tns)}]
    if {!$count || $idle >= 2 || $round >= $max_rounds} {
        set swaps_done 1
    }
}

if {$phase eq "swap"} {
    save_state
    close_stage $swap_db
    if {$swaps_done} {
        set out [open $state_dir/done w]
        puts $out "swap rounds ended after round $round"
        close $out
    }
    puts "eco: swap session ended after round $round[expr {$swaps_done ? ", rounds done" : ""}]"
    exit
}

set out [open $report a]
puts $out [format "swap rounds                %8d" $round]
puts $out [format "cells swapped to SLVT      %8d" [llength $swapped]]
puts $out [format "swaps taken back for hold  %8d" $taken_back]
close $out

# Legalizes the cells left free, then gives every cell its status back
proc legalize_changed {block status_before} {
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status_before $name]} {
            $inst setPlacementStatus [dict get $status_before $name]
        }
    }
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Sizing and buffering for setup
# ----------------------------------------------------------------------------

# ECO_SIZE=1 resizes and buffers the failing paths after the swaps, legalizes
# the changed cells with every other cell locked, and routes the nets that
# they touch again. It is off in the chain: on R17's database it took setup
# from -35.0 to -28.4 ps with placement estimates on the changed nets, but
# its detailed route covered the whole block at 41.8 GB and had 645
# violations at 60% of its first pass after 11 minutes, when it was stopped.
set resized 0
set buffered 0
set moved_nets [dict create]
if {[info exists ::env(ECO_SIZE)] && $::env(ECO_SIZE) && [slack_ps max] < 0.0} {
    set status_before [dict create]
    set master_before [dict create]
    set place_before  [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set status_before $name [$inst getPlacementStatus]
        dict set master_before $name [[$inst getMaster] getName]
        dict set place_before  $name [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    # The resizer estimates the nets that it changes from placement, and
    # the extracted parasitics stand for the rest
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    puts [format "eco: before sizing %.1f ps" [slack_ps max]]
    repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_vt_swap -verbose
    puts [format "eco: after sizing %.1f ps" [slack_ps max]]
    # Resized cells grow, so they are free to move; new cells are placed
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $master_before $name]
            && [dict get $master_before $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    legalize_changed $block $status_before
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $master_before $name]} {
            incr buffered
        } elseif {[dict get $master_before $name] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[dict get $place_before $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set moved_nets [$net getName] $net
            }
        }
    }
    puts "eco: $resized resized, $buffered new cells, [dict size $moved_nets] nets to route again"
    dict for {name net} $moved_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc [file dirname $report]/eco_size_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Only when hold at FF is below 0 ps. The new buffers are legalized with
# every other cell locked, and only the nets whose pins changed lose their
# wires and are routed again.
set rerouted 0
if {[slack_ps min] < 0.0} {
    set status_before [dict create]
    set master_before [dict create]
    foreach inst [$block getInsts] {
        dict set status_before [$inst getName] [$inst getPlacementStatus]
        dict set master_before [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin 2.0
    legalize_changed $block $status_before

    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $master_before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc [file dirname $report]/eco_drc.rpt -verbose 1
}

set out [open $report a]
puts $out [format "cells resized              %8d" $resized]
puts $out [format "cells added for setup      %8d" $buffered]
puts $out [format "nets routed again          %8d" [expr {$rerouted + [dict size $moved_nets]}]]
close $out

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Figures after the swaps are on the same extracted wires. Nets routed
# again keep their old parasitics here, and the final stage extracts anew.
report_eco "after the ECO"
report_checks -path_delay max -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
set swap_list [open [file dirname $report]/eco_swaps.tsv w]
puts $swap_list "instance\tfrom"
foreach line $swapped {
    puts $swap_list [join $line \t]
}
close $swap_list
puts [exec head -40 $report]

close_stage $stage_out
