# ============================================================================
# readback.tcl    Hand-off views read back at one corner
# ============================================================================

source flow/setup.tcl

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    error "readback: CORNER is $corner, one of SS, TT and FF expected"
}

# timing reads the abstract and the timing view with the budget constraints,
# netlist the routed netlist with its parasitics and the block constraints
set views timing
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
}
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$views ni {timing netlist} || $mode ni {func shift} || ($views eq "timing" && $mode ne "func")} {
    error "readback: VIEWS $views and MODE $mode, timing with func or netlist with func or shift expected"
}

set handoff_dir $flow_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
set out_dir $flow_dir/readback
if {[info exists ::env(OUT)]} {
    set out_dir $::env(OUT)
}

# The table is removed first, so that a session that stops leaves no stale
# figures to compare
set table_file $out_dir/readback_${views}_${mode}_$corner.tsv
file delete $table_file
set work_dir $out_dir/${views}_${mode}_$corner
file mkdir $work_dir

# OpenSTA only warns on a name that matches nothing, so the warning is
# caught while the constraints are read
proc read_checked_sdc {path} {
    if {![file readable $path]} {
        error "readback: hand-off constraints $path not found"
    }
    set ::unmatched {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            lappend ::unmatched $message
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $path} message]
    rename ::sta::sta_warn ""
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "readback: $path: $message"
    }
    if {[llength $::unmatched]} {
        error "readback: $path matches nothing in: [join $::unmatched {; }]"
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$views eq "timing"} {
    set lef_file $handoff_dir/pimc.lef
    set lib_file $handoff_dir/pimc_$corner.lib
    foreach view [list $lef_file $lib_file] {
        if {![file readable $view]} {
            error "readback: hand-off view $view not found"
        }
    }

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $lef_file

    set master [[ord::get_db] findMaster pimc]
    if {$master eq "NULL"} {
        error "readback: $lef_file holds no macro pimc"
    }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

if {$views eq "timing"} {
    source $platform/liberty_suppressions.tcl
    foreach tag $vt_tags {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}VT_${corner}_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
    read_liberty $lib_file

    set lib_cell [get_lib_cells -quiet pimc_$corner/pimc]
    if {$lib_cell eq ""} {
        error "readback: $lib_file holds no cell pimc in library pimc_$corner"
    }
}

# ----------------------------------------------------------------------------
# Pins of both views
# ----------------------------------------------------------------------------

if {$views eq "timing"} {
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        lappend lef_pins [$mterm getName]
    }
    set lib_pins {}
    foreach port [get_lib_pins pimc_$corner/pimc/*] {
        if {![$port is_bus]} {
            lappend lib_pins [get_name $port]
        }
    }
    set lef_only {}
    foreach name $lef_pins {
        if {$name ni $lib_pins} {
            lappend lef_only $name
        }
    }
    set lib_only {}
    foreach name $lib_pins {
        if {$name ni $lef_pins} {
            lappend lib_only $name
        }
    }
    if {[llength $lef_only] || [llength $lib_only]} {
        error "readback: pins differ, [llength $lef_only] only in the LEF (first [lindex $lef_only 0]),\
            [llength $lib_only] only in the Liberty (first [lindex $lib_only 0])"
    }
}

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

if {$views eq "timing"} {
    # Every signal pin of the abstract becomes a top port of the same name, with
    # bus bits gathered into one vector
    set widths {}
    set directions {}
    set bits {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set bit -1
        regexp {^(.+)\[(\d+)\]$} $name -> name bit
        dict set directions $name [string tolower [$mterm getIoType]]
        dict lappend bits $name $bit
        dict set widths $name [expr {[tcl::mathfunc::max {*}[dict get $bits $name]] + 1}]
    }
    dict for {name width} $widths {
        if {$width > 0 && [llength [lsort -unique [dict get $bits $name]]] != $width} {
            error "readback: bus $name has gaps in its bits"
        }
    }

    set names [lsort [dict keys $widths]]
    set netlist_file $work_dir/pimc_top.v
    set handle [open $netlist_file w]
    puts $handle "module pimc_top ([join $names {, }]);"
    foreach name $names {
        set width [dict get $widths $name]
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $handle "  [dict get $directions $name] ${range}$name;"
    }
    set connections [lmap name $names {format "    .%s (%s)" $name $name}]
    puts $handle "  pimc u_pimc (\n[join $connections ",\n"]\n  );"
    puts $handle "endmodule"
    close $handle

    read_verilog $netlist_file
    link_design pimc_top
}

# ----------------------------------------------------------------------------
# Die and placement
# ----------------------------------------------------------------------------

if {$views eq "timing"} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block_width  [expr {[$master getWidth] / double($dbu)}]
    set block_height [expr {[$master getHeight] / double($dbu)}]
    set margin 20.0
    set die_width  [expr {$block_width + 2 * $margin}]
    set die_height [expr {$block_height + 2 * $margin}]

    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list 0 0 $die_width $die_height]
    place_inst -name u_pimc -origin [list $margin $margin] -orientation R0 -status FIRM
}

# ----------------------------------------------------------------------------
# Budget constraints
# ----------------------------------------------------------------------------

if {$views eq "timing"} {
    # The delivered budgets alone, since the view already carries the block's
    # clock tree and derates
    read_checked_sdc $handoff_dir/pimc_${mode}_budget_$corner.sdc
}

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

if {$views eq "netlist"} {
    set netlist_file $handoff_dir/pimc.v
    set spef_file $handoff_dir/pimc_$corner.spef
    foreach view [list $netlist_file $spef_file] {
        if {![file readable $view]} {
            error "readback: hand-off view $view not found"
        }
    }
    read_physical
    source $platform/liberty_suppressions.tcl
    foreach tag $vt_tags {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}VT_${corner}_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    read_verilog $netlist_file
    link_design pimc
    read_spef $spef_file
}

# ----------------------------------------------------------------------------
# Block constraints
# ----------------------------------------------------------------------------

if {$views eq "netlist"} {
    read_checked_sdc $handoff_dir/pimc_$mode.sdc

    # The timer must hold the same constraints as after reading the
    # project's own with the sign-off helper, as make handoff wrote them.
    # Lines are compared as sets, since the hand-off session wrote the
    # macro derates once for each of its three corners.
    set reference_dir [file dirname $handoff_dir]/handoff_sdc
    if {[info exists ::env(HANDOFF_WORK)]} {
        set reference_dir $::env(HANDOFF_WORK)
    }
    set written $work_dir/pimc_$mode.sdc
    write_sdc -no_timestamp $written
    set files {}
    foreach path [list $reference_dir/pimc_$mode.sdc $written] {
        if {![file readable $path]} {
            error "readback: $path not found"
        }
        set handle [open $path]
        lappend files [lsort -unique [split [read $handle] \n]]
        close $handle
    }
    lassign $files expected found
    set lost {}
    foreach line $expected {
        if {$line ni $found} {
            lappend lost $line
        }
    }
    set added {}
    foreach line $found {
        if {$line ni $expected} {
            lappend added $line
        }
    }
    if {[llength $lost] || [llength $added]} {
        error "readback: $handoff_dir/pimc_$mode.sdc as read differs from the project's\
            constraints in [llength $lost] lines lost (first [lindex $lost 0]) and\
            [llength $added] added (first [lindex $added 0])"
    }
    puts "readback: $handoff_dir/pimc_$mode.sdc holds the project's constraints"
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

set groups {
    ref      input   {ref_valid[*] ref_data[*] ref_tag}  {func shift}
    rx       input   {rx_valid[*] rx_data[*]}            {func shift}
    res      output  {res_valid[*] res_data[*]}          {func shift}
    stat     output  {stat_ready stat_alarm[*]}          {func shift}
    scan     input   {scan_in[*]}                        {func shift}
    scan     output  {scan_out[*]}                       {func shift}
    scan_en  input   {scan_en}                           {shift}
}

set rows {}
set missing {}
# The timing views are of functional mode, in which scan_in reaches no
# flop that captures it, so they carry no arc on it
foreach {group direction ports modes} $groups {
    if {$mode ni $modes} continue
    if {$views eq "timing" && $group eq "scan" && $direction eq "input"} continue
    if {$direction eq "input"} {
        set side -from
        set end startpoint
        set short in
    } else {
        set side -to
        set end endpoint
        set short out
    }
    foreach check {setup hold} delay {max min} {
        set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay $delay] 0]
        if {$path eq ""} {
            lappend missing "$check $short $group"
            continue
        }
        set port [get_full_name [get_property $path $end]]
        lappend rows [list $group $short ${check}_slack [get_property $path slack] $port]
    }
}

# Worst of every path, internal ones included where the netlist is read
foreach check {setup hold} delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
        lappend missing "$check of all paths"
        continue
    }
    set points [get_full_name [get_property $path startpoint]]>[get_full_name [get_property $path endpoint]]
    lappend rows [list all - ${check}_slack [get_property $path slack] $points]
}

# ----------------------------------------------------------------------------
# Clock latency of the model
# ----------------------------------------------------------------------------

if {$views eq "timing"} {
    # The clock tree arcs of the clk pin hold the block's insertion delay,
    # as the hand-off wrote them. They are read from the view, since the
    # timer shows them only inside a path.
    set handle [open $lib_file]
    set liberty [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $liberty]} {
        error "readback: $lib_file is not in ps"
    }
    set start [string first {pin("clk")} $liberty]
    set clock_pin [string range $liberty $start [string first "pin(" $liberty [expr {$start + 1}]]]
    set number {(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)}
    set arc {timing_type\s*:\s*%s_clock_tree_path;\s*}
    append arc {cell_rise\(scalar\)\s*\{\s*values\("%s"\);\s*\}\s*}
    append arc {cell_fall\(scalar\)\s*\{\s*values\("%s"\);}
    foreach side {min max} {
        set pattern [format $arc $side $number $number]
        if {$start < 0 || ![regexp $pattern $clock_pin -> rise fall]} {
            lappend missing "${side}_clock_tree_path on clk"
            continue
        }
        lappend rows [list clk in latency_${side}_rise $rise clk]
        lappend rows [list clk in latency_${side}_fall $fall clk]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines [list [join {corner views mode group direction figure value_ps port} \t]]
puts [format "%-6s %-7s %-5s %-7s %-4s %-18s %10s  %s" corner views mode group dir figure "value (ps)" port]
foreach row $rows {
    lassign $row group short figure value port
    set value [format %.1f $value]
    lappend lines [join [list $corner $views $mode $group $short $figure $value $port] \t]
    puts [format "%-6s %-7s %-5s %-7s %-4s %-18s %10s  %s" $corner $views $mode $group $short $figure $value $port]
}

# A figure that could not be found stops the session before the table is
# written
if {[llength $missing]} {
    error "readback: no figure at $corner for [join $missing {, }]"
}

set handle [open $table_file.tmp w]
puts $handle [join $lines \n]
close $handle
file rename -force $table_file.tmp $table_file
puts "readback: $table_file"
