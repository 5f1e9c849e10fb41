# ============================================================================
# readback.tcl    Hand-off views read back at one corner
# ============================================================================

source flow/setup.tcl

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    error "readback: CORNER is $corner, one of SS, TT and FF expected"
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
set table_file $out_dir/readback_$corner.tsv
file delete $table_file
set work_dir $out_dir/$corner
file mkdir $work_dir

set lef_file $handoff_dir/pimc.lef
set lib_file $handoff_dir/pimc_$corner.lib
foreach view [list $lef_file $lib_file] {
    if {![file readable $view]} {
        error "readback: hand-off view $view not found"
    }
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_file

set master [[ord::get_db] findMaster pimc]
if {$master eq "NULL"} {
    error "readback: $lef_file holds no macro pimc"
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Pins of both views
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Die and placement
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Top constraints
# ----------------------------------------------------------------------------

# Budgets of constraints/pimc_func.sdc, in ps
set budgets {
    ref   input   {ref_valid[*] ref_data[*] ref_tag}   355
    rx    input   {rx_valid[*] rx_data[*]}             400
    res   output  {res_valid[*] res_data[*]}           445
    stat  output  {stat_ready stat_alarm[*]}           445
    scan  input   {scan_in[*]}                         400
    scan  output  {scan_out[*]}                        445
}

# The clock stays ideal, so the timer takes the model's clock tree delay back
# off its arcs and the budgets count from the clock at the block's registers,
# as in the block's sign-off. It takes the minimum or the maximum, whichever
# favours the check, so each slack reads better than the block's own, which
# counts from the mean, by the distance from the mean to the earliest or the
# latest sink. The model's arcs already carry the block's derates.
set sdc_file $work_dir/pimc_top.sdc
set handle [open $sdc_file w]
puts $handle "create_clock -name clk -period 889 \[get_ports clk\]"
puts $handle "set_clock_uncertainty -setup 27 \[get_clocks clk\]"
puts $handle "set_clock_uncertainty -hold   8 \[get_clocks clk\]"
puts $handle ""
puts $handle "set_case_analysis 0 \[get_ports scan_en\]"
puts $handle "set_case_analysis 0 \[get_ports scan_mode\]"
puts $handle ""
puts $handle "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"
puts $handle "set_load 10 \[all_outputs\]"
puts $handle ""
foreach {group direction ports budget} $budgets {
    puts $handle "set_${direction}_delay -clock clk -max $budget \[get_ports {$ports}\]"
    puts $handle "set_${direction}_delay -clock clk -min 0 \[get_ports {$ports}\]"
}
puts $handle ""
puts $handle "set_input_delay 0 -clock clk \[get_ports rst_n\]"
puts $handle "set_max_delay 500 -ignore_clock_latency -from \[get_ports rst_n\]"
puts $handle "set_false_path -hold -from \[get_ports rst_n\]"
close $handle

read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

set rows {}
set missing {}
foreach {group direction ports budget} $budgets {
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

# ----------------------------------------------------------------------------
# Clock latency of the model
# ----------------------------------------------------------------------------

# The clock tree arcs of the clk pin hold the block's insertion delay, as the
# hand-off wrote them. They are read from the view, since the timer shows
# them only inside a path.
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

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines [list [join {corner group direction figure value_ps port} \t]]
puts [format "%-6s %-6s %-4s %-18s %10s  %s" corner group dir figure "value (ps)" port]
foreach row $rows {
    lassign $row group short figure value port
    set value [format %.1f $value]
    lappend lines [join [list $corner $group $short $figure $value $port] \t]
    puts [format "%-6s %-6s %-4s %-18s %10s  %s" $corner $group $short $figure $value $port]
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
